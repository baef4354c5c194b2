Spare-cell fabric and setup reserve (release 1.1)
=================================================

Release 1.0 carried 50 spare gates in five clusters at the slice's expected
ECO sites and none at the top, and its ECO (eco-slice-7) used 3 of them,
placed 34 new cells and 5 new flops, and closed setup with three threshold
swaps. Release 1.1 replaces the clusters with a fabric of spare groups at both
levels and closes the paths that the known changes touch with a setup reserve.
The fabric and the reserve are described in ``doc/plan.rst`` (Spare-cell
fabric), and this record gives the runs that built them.

Run slice-12: the first fabric
------------------------------

Run slice-12 built the slice with the fabric of facfc0e (``make final views
LEVEL=sb_slice``, 8 threads) and a reserve whose stage-hold set was every path
from the ``free_count`` registers. The place stage laid out 36 groups: the
7 x 4 grid, seven fast groups (four write ports, ``alloc_ready``, the write
masks and the clear depths) and one group for six cells west of bank 1 that
were 18 um or more from the grid after global placement.

.. code-block:: text

   spare_g15 full 16 cells at 28.97 36.99: grid 1,2, moved off a macro
   spare_g22 full 16 cells at 23.06 58.02 in fence bank_0: grid 1,3, moved off a macro
   spare_g35 full 16 cells at 36.69 49.65: 6 cells beyond 18 um, 6 of them here
   groups 36, spare cells 590

The 72 spare flops were stitched into the four chains (900, 900, 900 and 898
flops), the tree builder took all of them as sinks (no ODB-0370), and the
tree's repair stage then fixed them (``72 spare flops fixed``). The own
targets all passed on the final database, and the whole sign-off run (own
output folder, 4 cores) ended in SIGNOFF PASS with setup +6.5 ps and hold
+5.2 ps, ``equiv``, ``structure``, ``lvs`` and ``rtl`` among the 29 checks.

The reserve figure showed that the stage-hold set was the wrong one. The paths
from ``free_count`` kept 123.5 ps, but the ECO's gates sit on the two nets
that follow the hold (``_08415_`` and ``_05958_``, driven by
``u_allocator.c8460`` and ``u_allocator.c4448``), and the paths from the head
registers through them kept only 16.0 ps:

.. code-block:: text

   slice_reserve_stage_hold    123.5 ps to u_matrix.row_vector[1199]_reg/D (extracted)   (paths from free_count)
   slice_reserve_stage_hold    16.0 ps to u_allocator.g_record[0].u_gate.u_icg/ENA (extracted)   (paths through the hold nets)

The stage-hold set is now every path through the hold nets, which the place
stage finds after the stitch with the ECO's own simulation
(``flow/reserve_nets.py`` with ``flow/netsim.py``).

First starts of the clean build
-------------------------------

Two starts of ``make signoff SIGNOFF_FLAGS=--record`` on fresh clones
stopped, and were thrown away with their build folders:

* At e783a4c the slice's global-route stage stopped in hold repair on a
  spare flop, which is dont_touch after the tree:

  .. code-block:: text

     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_matrix.row_valid\[6\]_reg/QN'.

  The net of ``u_matrix.row_valid[6]_reg/QN`` feeds the SI of
  ``spare_g32_SDFHx1_R_1``.
* The same fault came up at the top, in ``repair_design`` at a spare flop's
  SE, in a run of the top on slice-12's views (top-16):

  .. code-block:: text

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g06_SDFHx1_R_0/SE' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net net2137

Every repair after the tree (global route and route repair) now frees the
spare flops and fixes them again after it, with any change of master undone
(``free_spare_flops`` and ``fix_spare_flops`` in ``flow/common.tcl``). The
third start, at fd55ec3, is the release build below.
