ECO slice: the ECO revision as a script on the routed slice
===========================================================

The ECO revision was put into the routed slice of run slice-8 by a script
rather than by a new pass of the flow. ``flow/eco.py`` reads
``build/sb_slice/5_3_route_repair.odb`` (before fill), finds every object it
changes by its register, macro or port name or by its function, adds the
gates and the new register, and routes again only the nets whose pins it
changed. The finish, the GDS and the four views then ran exactly as for the
base. Run eco-slice-1 used the script of commit db92477 with 4 threads
(``make eco-slice THREADS=4``), and wrote everything to ``build/eco/sb_slice``.
The synthesized netlist of the ECO revision came from ``make eco-synth``
(``flow/synth.tcl`` on the patched copy, ``designs/sb_slice.eco.json``).

What the script changed
-----------------------

The base netlist keeps no name for ``alloc_enable``, the stage hold or the
write port selects, since ABC mapped each unit whole and repair later removed
the buffers that carried those names. The script therefore finds them as
follows.

* ``alloc_enable`` of each bank is the logic net behind the macro's
  ``wdata_in[7]``, which is ``alloc_select`` in the base revision. A
  simulation of random patterns confirms that it equals ``write_valid &
  write_mask[b]``, read from those registers.
* Its loads are split by where their logic ends. Those that reach the macro's
  write pins, the write clock gate or the clear grant (``u_clear`` and the
  allocator's ``written_mask``) take the new ``alloc_select``, and the two
  that reach the bypass (``early_hit_reg`` and the lane data) keep
  ``alloc_enable``. Since the bank derives ``clear_select`` from
  ``alloc_select``, this one substitution gives both new selects and the new
  ``clear_grant``.
* The stage hold is found from the zero test of ``free_count``, the one net
  that equals ``free_count == 0`` over all 128 counts. Followed forward to
  the first nets that fan out, it reaches two nets: the stage's advance
  (``_08415_``, which falls with the hold) and the complement of ``issue_go``
  (``_05958_``, which rises with it). Each takes ``write_held`` through one
  gate, which covers ``write_valid_reg``'s load enable, ``token_go``, the
  skid queue, the issue report and ``alloc_ready``'s queue term.
* ``hold_ahead`` uses the D input of ``write_valid_reg``, which is
  ``write_valid_next`` with the same reset term as ``alloc_ready``.

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - spares used
     - new cells
   * - per bank: ``clear_enable``, ``~alloc_enable``, ``alloc_select``, ``~alloc_held``
     - 4 x 4
     - 16 (NOR2, INV, NOR2, NAND2 of each write-port cluster)
     - 0
   * - ``write_held``, from the four ``alloc_held``
     - 2
     - 1 (INV)
     - 1 (AND4)
   * - stage advance and ``issue_go`` with ``write_held``
     - 2
     - 0
     - 2 (AND2, OR2)
   * - ``clear_backlog`` next state and register
     - 5 and 1 flop
     - 2 (OA21, NOR2)
     - 3 (AND4, OA211, OA21) and ``u_allocator.clear_backlog_reg`` (SDFHx1)
   * - ``alloc_ready`` with ``~hold_ahead & ~clear_backlog``
     - 2
     - 1 (INV)
     - 1 (OA211)
   * - ``alloc_token_valid`` as ``write_valid & issue_done_valid``
     - 1
     - 1 (NOR2)
     - 0
   * - total
     - 28 gates and 1 flop
     - 21 of 45
     - 8

``clear_pick_valid`` is the QN of ``u_clear.pick_valid_reg`` itself, so it
needs no cell. The buffer ``place2701``, which only carried ``write_valid``
to the ``alloc_token_valid`` port buffer, was left without loads and removed.
The RTL change counts 44 generic two-input gates. The script needs fewer
because the spares and new cells have up to four inputs and the register
outputs are used in their complemented form.

The new register stands among the ``clear_depth`` registers. It hangs on
``clknet_leaf_71_core_clk``, which clocks 6 of the 8 allocator registers
nearest to it, and it follows ``u_allocator.clear_depth[3]_reg`` in scan
chain 0, ahead of ``u_matrix.row_vector[564]_reg``.

Placement and routing
---------------------

Every cell but the 8 new ones was locked around ``detailed_placement``, which
moved the new cells by 7.0 um at most from the middle of the cells they
connect to. The reused spares stayed where ``flow/spares.py`` had placed
them. The script destroyed the wires of the 65 nets whose pins changed and
routed them with ``global_route -start_incremental`` and
``-end_incremental`` in the same session and a ``detailed_route``, whose
markers fell by pass as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 517.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.

Pin access took 3.5 min and the detailed route 16 min on 4 threads. The
first pass covers the whole slice however few nets are open. The first two
attempts were lost: OpenROAD in Python mode applies ``-threads`` to the
Python side only, so the router ran on one thread until the count was set
on the Tcl side, and a supply check before the save stopped the run on the
repair buffers, whose supplies the base leaves to the finish's
``global_connect``.

Checks
------

.. code-block:: text

   signoff run signoff/sb_slice.eco.toml --only equiv --out build/eco/signoff_equiv
   PASS  equiv        6 of 6 items passed, 35 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

   signoff run signoff/sb_slice.eco.toml --only frozen --out build/eco/signoff_frozen
   PASS  frozen       7 of 7 items passed, 69 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 1 changes

The same equivalence check on the unchanged base database against the ECO
netlist failed, as it should (``alloc_token_valid``, 2,935 register next
states and 536 macro inputs differ, and ``clear_backlog_reg`` has no
partner). The script's logic had been checked that way on a copy of the
edited database before routing, with the same result as above.

.. list-table::
   :header-rows: 1

   * - figure (sign-off ``frozen``)
     - eco-slice-1
   * - cells added
     - 8
   * - cells removed
     - 1
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - added, removed, resized and moved, against 150
     - 9
   * - nets routed again
     - 79

The router counts 79 nets, 14 more than the script destroyed, because it
also moved wires of neighbouring nets to clear its markers. Fill cells are
not counted.

``make eco-scan-flush`` passed on ``build/eco/sb_slice/final.odb``. Chain 0
now holds 883 flops, and the ECO's stitch report carries the new count.

.. code-block:: text

   PASS sb_slice chain 0 against the stitch report: 883 own flops traced, 883 in build/eco/sb_slice/reports/scan_stitch.rpt
   PASS sb_slice chain membership: 3527 scan flops, 0 on no chain, 0 on two
   PASS flush chain 0: 883 cycles, inverting, traced 883 flops and 883 inversions
   PASS scan flush of build/eco/sb_slice/final.odb, 58 s

Chain 0 now inverts, since it has an odd number of flops with QN outputs.

Not run or open
---------------

* Timing was not repaired after the ECO, and the new cells are the spares'
  x1 drives. The whole sign-off run below gives the slack.
