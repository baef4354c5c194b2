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

For run eco-slice-4, the hold term was taken from registers alone
(``write_held`` had reached the stage hold and ``issue_go`` through the
banks' clear select). The allocator registers ``hold_mask``, the banks of the
next cycle's allocation write while a clear is picked (``write_valid_next``,
``clear_pick_valid`` and the write mask that the allocation write register
will hold), and ``write_held`` is its AND with the clear engine's
``request_mask`` register, ORed over the four banks. This is the banks' own
hold in every cycle, so the revision is unchanged cycle for cycle and the
interface note and the models stand as they were. The banks still compute
``alloc_held``, and an assertion in the slice compares its OR with
``write_held`` on every falling clock edge. The counts above are those of the
first patch.

Workload goals
--------------

The ECO bench passes on this patch and misses both workload goals, at the top
and at the slice alike. The base bench on the untouched base RTL meets them.

.. code-block:: text

   signoff run signoff/gyrfalcon_sb.eco.toml --only bench,goals --out build/eco_bench_0
   PASS  bench        16 of 16 items passed, 97 s
   figures: bench_lookups_per_kcycle=5409 bench_returns_per_kcycle=2691 bench_cycles=2890

   signoff run signoff/sb_slice.eco.toml --only bench,goals --out build/eco_bench_1
   PASS  bench        15 of 15 items passed, 89 s
   figures: bench_lookups_per_kcycle=5409 bench_returns_per_kcycle=2691 bench_cycles=2890

   signoff run signoff/gyrfalcon_sb.toml --only bench,goals --out build/base_bench_1
   PASS  bench        16 of 16 items passed, 96 s
   figures: bench_lookups_per_kcycle=8000 bench_returns_per_kcycle=3951 bench_cycles=2892

The ``goals`` check also reports the die area as not measured, since none of
these runs has a layout.

In the base revision the workload takes one lookup and one issue per slice
and cycle, so a cycle in which the allocation stage holds with an issue in it,
or ``alloc_ready`` is 0, can cost an issue. The port clash itself sets the
limit, not only the ``alloc_ready`` terms. Clears and allocation writes each
come in 34 to 38% of the cycles, and destination groups of one, two and four
registers share a bank in about three pairs out of four, so a clear holds the
write in 12 to 18% of the slice cycles.

We tried the two changes of the ``alloc_ready`` terms that keep every clear on
its ports:

* Hold term on the banks. ``alloc_ready`` falls only when the picked token's
  record mask and the mask that the write register will hold share a bank,
  which predicts the hold exactly (about 12 more gates).
* Queue term from the free skid entries. ``alloc_ready`` stays 1 while the skid
  queue after the edge, the issue at the slice's ``alloc_valid`` and
  ``alloc_ready`` itself add up to at most 2, or 1 with the hold term. That is
  the worst case of a hold of four cycles with every issue in flight, with the
  issue of the pins' current cycle counted as arriving (about 10 more gates).

Both together give 6,101 lookups per kcycle. A second flop holding the last
cycle's ``alloc_ready`` removes the counted-as-arriving issue and gives 6,425,
but the stage then holds in 19.6% of the cycles. Going further needs the clears
to avoid the write. When the clear engine holds back a picked token whose banks
meet the next cycle's write, the holds drop and the tokens stay longer in
``clear_depth``, so the backlog flag takes over. Only with the flag's upper
mark raised from six to ten do the figures come near the goals.

.. list-table::
   :header-rows: 1

   * - variant
     - lookups per kcycle
     - returns per kcycle
     - stage held with an issue in it
     - backlog flag set
     - ``alloc_ready`` 0
   * - this patch
     - 5,409
     - 2,691
     - 1,801
     - 35
     - 5,183
   * - hold term on the banks
     - 5,505
     - 2,715
     - 1,866
     - 26
     - 4,983
   * - and queue term from the free entries
     - 6,101
     - 3,043
     - 2,652
     - 90
     - 3,796
   * - and a flop with the last ``alloc_ready``
     - 6,425
     - 3,248
     - 3,134
     - 63
     - 3,148
   * - clear engine holds a meeting token back once
     - 6,919
     - 3,436
     - 973
     - 588
     - 2,163
   * - clear engine holds it back while ``clear_depth`` is 3 or less
     - 7,213
     - 3,620
     - 967
     - 383
     - 1,572
   * - clear engine holds it back with no limit
     - 7,194
     - 3,568
     - 0
     - 1,606
     - 1,607
   * - base port priority, backlog flag only
     - 7,140
     - 3,533
     - 0
     - 1,715
     - 1,716
   * - no limit, upper mark 10
     - 7,691
     - 3,837
     - 0
     - 633
     - 633
   * - held back while ``clear_depth`` is 5 or less, upper mark 10
     - 7,709
     - 3,799
     - 398
     - 44
     - 581

The last three columns count slice cycles in the 2,000-cycle window of the
workload over the eight slices (16,000 in all). No variant that keeps every
clear on its ports and the marks at six and two meets either goal, so the
patch is left as it was. Meeting the goals needs a change to what the ECO
revision must do: the backlog marks, the clear engine's freedom to hold back a
token, a second allocation write register, or the goals themselves.

The variants were hand edits of the patched copy in ``build/eco``, compiled
with the sign-off's Verilator command and run on the workload test (seed 1)
with counters on the slices' internal signals. None of them is in the
repository. The bench checks that a variant changes on purpose were switched
off in the copy, which leaves the report order, token and data checks. The
two ``alloc_ready`` changes passed the random runs of seeds 1 and 2 and the
ECO directed cases with no lost or reordered report. The clear engine
variants were run on the workload only. Those that hold a token back once
fail the bench's report delay check, whose model of the clear queue has no
such wait, and those with the upper mark at ten fail its backlog check, as
they must. The reference and pipeline models have not seen any variant.

Not run: coverage, mutants, gate simulation and equivalence of the ECO
revision, and any layout of it.
