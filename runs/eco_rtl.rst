ECO revision: RTL patch, models and bench on the patched RTL
============================================================

The ECO revision is ``eco/rtl.patch`` on the frozen RTL, applied to a copy by
``make eco-rtl`` (commit a83b45c). It swaps the priority of the four bank
write ports, holds the allocation write register and the allocation stage
through the register's load enable while a clear takes one of the write's
banks, marks each token once, and adds the hold and backlog terms to
``alloc_ready``. The interface note's ECO revision section is the
specification. Everything below ran on this machine with two threads.

Models
------

``make model`` ran every case of both revisions. All passing cases passed and
every broken variant stopped on its property.

.. list-table::
   :header-rows: 1

   * - case
     - result
     - states
     - seconds
   * - ``pipeline``
     - pass
     - 462,883
     - 107
   * - ``pipeline_eco``
     - pass
     - 461,347
     - 109
   * - ``pipeline_eco4``
     - pass
     - 688,212
     - 168
   * - ``pipeline_eco_no_skip``
     - clear overtakes its own allocation write
     - 316,593
     - 16
   * - ``pipeline_eco4_count_to_issue``
     - rows wait on exactly their pending writers
     - 74,062
     - 3
   * - ``reference_soak_eco``
     - pass, 10,936 issues reported, 1,432 cycles with the write held
     -
     - 1
   * - ``reference_eco_no_hold_term``
     - allocation skid queue overflow
     -
     - 1
   * - ``reference_eco_token_marks``
     - token without a report
     -
     - 0

The first RTL change held the write and the stage but left ``alloc_ready`` as
in the base revision and ``alloc_token_valid`` on the write register's valid
bit. The reference model's random traffic then lost an issue in the skid queue
(a hold can start with four issues in flight and three entries behind the
stage) and reported one token for several issues. The hold term and the
single token mark are the fixes, and the two broken variants keep both
findings in ``make model``. The intake hold and the slice's ready-bit hold
that the models had proposed for the ECO are not needed once rule 1 counts to
the report, and the pipeline model passes at four tokens without them.

Bench
-----

.. code-block:: text

   signoff run signoff/gyrfalcon_sb.toml --only lock,design,bench --out build/base_bench_top
   PASS  bench        16 of 16 items passed, 101 s
   figures: bench_lookups_per_kcycle=8000 bench_returns_per_kcycle=3951 bench_cycles=2892

   signoff run signoff/gyrfalcon_sb.eco.toml --only lock,design,bench --out build/eco/signoff_bench
   FAIL  bench        7 of 16 items passed, 102 s

On the ECO RTL the base bench passes ``conflicts``, ``errors`` and ``columns``.
The other nine runs stop on checks of base-revision behaviour, which the ECO
changes on purpose:

* ``workload``, ``hazards``, ``stalls``, ``tokens``, ``core_reset``,
  ``ahb_reset`` and both ``random`` runs stop on "alloc_ready is 0 with N
  tokens outstanding", the bench's check that ``alloc_ready`` only falls for
  want of tokens. In the ECO it also falls on the hold term after a long
  issue while a token drains, and on the backlog flag.
* ``registers`` stops on "slice 0 did not report the issue of warp 7", the
  check that every report comes exactly four cycles after its issue, which a
  hold delays.

Because each run stops at its first failure, the rest of those runs did not
execute on the ECO RTL, and the workload's throughput figures were not
measured. The ECO bench (``eco/tb.patch``) is still to come.

The backlog figures of the interface note were checked with a throwaway
Verilator bench outside the repository: eight returns to slice 0 in cycles r
and r + 1 gave ``clear_depth`` 4 and 8 in cycles r + 3 and r + 4, 2 in cycle
r + 11, and ``alloc_ready[0]`` 0 at the pins in cycles r + 7 to r + 13. The
cycles of the ECO bench cases in the counterexample note were derived, not
simulated on the RTL.

Cells
-----

``make synth`` with ``flow/synth.tcl`` ran on both revisions of the slice.
ABC maps the changed units differently, so the mapped totals move by hundreds
of cells either way and do not measure the change. A generic synthesis
(``read_slang``, ``synth -flatten -noabc``, ``stat``) does.

.. list-table::
   :header-rows: 1

   * - count per slice
     - base
     - ECO
     - added
   * - generic cells
     - 28,886
     - 28,931
     - 45
   * - of which two-input gates and muxes
     -
     -
     - 44 (25 AND, 15 OR, 3 NOT, 1 MUX)
   * - flops (mapped and generic)
     - 3,526
     - 3,527
     - 1 (``u_allocator.clear_backlog_reg``)
   * - mapped cells, ``flow/synth.tcl``
     - 37,048
     - 36,542
     - -506 (ABC)

This is within the planned 60 gates and one flop. The new logic sits in
``g_bank[*].u_bank`` (the select terms ``alloc_select``, ``clear_grant`` and the
new ``alloc_held``), at the slice (``write_held``, the OR of the four), and in
``u_allocator`` (the hold, ``write_valid_reg``'s load enable, ``alloc_ready_reg``
and ``clear_backlog_reg``, and the AND at ``alloc_token_valid``), with
``u_clear.pick_valid_reg`` brought out as ``clear_pick_valid``.

Not run: coverage, mutants, gate simulation and equivalence of the ECO
revision, and any layout of it.
