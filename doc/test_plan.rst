Test plan
=========

One self-checking testbench, ``tb/gyrfalcon_sb_tb.sv``, drives ``gyrfalcon_sb``
at its pins. It plays the scheduler of all eight slices, the memory system
that returns tokens and an AHB-Lite master, and it keeps a model of every warp
of every slice. Each ``core_clk`` cycle the outputs are compared with the model,
so every run checks the whole interface note and not only the case that it
was written for. The same bench serves both levels. At the slice level sign-off
measures coverage and mutants in ``dut.gen_slice[0].u_slice``.

The scheduler model keeps the three scheduler rules in every run except in
the directed cases that break a rule on purpose. For rule 1 it counts an
instruction from the cycle after its intake transfer until the cycle in which
``issue_done_valid`` reports its issue. It issues a warp only when both the pin
and the model show the warp ready. Accepted issues wait in a queue per slice,
and reports and tokens are matched to them by order.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - check
     - specification
     - review row
   * - ``warp_ready`` equals the model in every cycle, with a head woken 4 cycles after its last return and 6 cycles after its intake plus any extra read cycles
     - Latency, Bank conflicts
     - DR-1, DR-3
   * - ``warp_ready[w]`` is 0 from the cycle after an issue of ``w`` until the cycle before its report, and shows the new head in the cycle of the report
     - Latency
     - DR-2
   * - each accepted issue is reported once, in order, with its warp, exactly 4 cycles after the transfer
     - Latency
     -
   * - a long issue gets its token in the cycle of its report, a short one or one of a warp with no head gets none, and no token comes without a report
     - Latency, Tokens
     -
   * - a token is below ``TOKENS`` and not outstanding
     - Tokens
     -
   * - ``alloc_ready`` is 0 in cycle c if fewer than five tokens can be free at the slice in cycle c - 2, and 1 once eight tokens have been back for 64 cycles with no long issue since
     - Tokens
     -
   * - no instruction is issued by the bench scheduler before every long instruction that it depends on has returned
     - Registers and groups
     - DR-1
   * - no offer is made with two instructions of its warp in the tracker, outside the violation cases
     - Scheduler rules
     - DR-5
   * - ``intake_ready`` is 1 whenever no lookup waits for a read cycle
     - Bank conflicts
     - DR-6
   * - the held counters and STATUS, read after snapshots, agree with the events seen at the pins
     - AHB-Lite registers
     - DR-5, DR-7
   * - ``intake_ready``, ``alloc_ready``, ``alloc_token_valid``, ``issue_done_valid`` and ``warp_ready`` are 0 during a core reset, and the sweep ends 64 to 88 cycles after the release
     - Resets
     - DR-9

The bench also checks every AHB-Lite response, its wait states and the read
data against a model of the registers.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - run
     - traffic
     - review row
   * - ``test=workload``
     - the workload of the interface note's Throughput section, with a snapshot, a read of a held counter and a STATUS read after every 150 ``hclk`` cycles. Prints the figures ``lookups_per_kcycle`` and ``returns_per_kcycle``, which must meet the base revision's bars given there. In the ECO revision both are recorded with no bound.
     -
   * - ``test=hazards``
     - directed dependency cases in every slice, then again with tokens 64 and up
     - DR-1, DR-2, DR-4
   * - ``test=conflicts``
     - sources against the destination block, and three-way and four-way bank conflicts
     - DR-3
   * - ``test=stalls``
     - intake stalls of 1 to 8 extra read cycles with offers back to back, and allocation stalls as tokens run out
     - DR-6
   * - ``test=tokens``
     - every token of a slice taken, returns one cycle after the token, four returns a cycle, and the token cases below
     -
   * - ``test=errors``
     - return errors and the scheduler rule cases below
     - DR-2, DR-5
   * - ``test=core_reset,reset_reads,snapshot_reset``
     - core reset in mid-traffic with every token of slice 2 outstanding, returns and AHB accesses during the reset, a stray return after it, a snapshot waiting when the reset arrives, the synchronizer bypassed by ``scan_mode``, and return errors up to the core reset. Then the held reads and snapshot writes across a core reset below.
     - DR-7, DR-9
   * - ``test=ahb_reset``
     - ``hresetn`` alone in mid-traffic and in mid-snapshot, then a transfer in the first cycle after it
     - DR-7, DR-8
   * - ``test=registers``
     - reset values, ignored fields, unmapped words, every counter with a different count in every slice, and ``CLEAR_HIGH`` of 64 and more
     - DR-5
   * - ``test=columns``
     - every row and token pair of every slice made the last wait of a row
     -
   * - ``test=random +seed=1``, ``+seed=2``
     - random traffic with bank conflicts, gaps, withdrawn offers, short and long return latencies and random AHB accesses
     -

Directed cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - case
     - run
     - what is checked
     - review row
   * - follower in lookup
     - hazards
     - LD r9 then a reader of r9 offered back to back, in every group size
     - DR-1
   * - issue in flight
     - hazards
     - the older load issues while its follower is between intake and its row
     - DR-1
   * - allocation bypass
     - hazards
     - followers offered in the cycles after the load issues, before its token reaches the table
     - DR-1
   * - return sweep
     - hazards
     - the awaited return lands at each point of the follower's lookup and insertion
     - DR-1
   * - issue hold
     - hazards
     - issues in consecutive cycles and the ready bit after each
     - DR-2
   * - clear order
     - hazards
     - a clear waits at its port while a newer allocation writes the same register, single and grouped
     - DR-4
   * - offer at the report (review case 2)
     - hazards
     - warp 0 holds A and B, A issues, and C, a reader of A's destination, is offered in the cycle of A's report. C is taken, not dropped, and issues only after A's return. B short in slice 3, long in slice 4.
     - DR-1, DR-5
   * - full head (review case 1)
     - tokens
     - the other warps take tokens until ``alloc_ready`` stays 0 (the run leaves no token free), and warp 0's head A is a ready load. A's issue is refused for 40 cycles, and B, which reads A's destination, is never shown ready before A's return. Tokens come back, then A issues and gets its token in the cycle of its report, and B waits for A's return.
     -
   * - back to back (review case 3)
     - tokens
     - with exactly five tokens free, long issues X (warp 1) and Y (warp 2) in consecutive cycles get distinct tokens in that order, 4 cycles after each issue. Y returns first and wakes only warp 2, then X wakes warp 1.
     -
   * - rule 1 dropped
     - errors
     - an offer to a warp with two instructions in the tracker and no issue on its way is dropped and counted in ``RULE_ERRORS``
     - DR-5
   * - offer before the report
     - errors
     - an offer to a full warp 1, 2 or 3 cycles after its issue breaks rule 1 but is taken and not counted
     - DR-5
   * - same cycle
     - errors
     - offers in the cycle of an issue, to the issuing warp (taken) and beside another warp's issue (dropped)
     - DR-5
   * - rule 2
     - errors
     - an issue of a warp whose head is not ready, and of a warp with no head. Both are reported on ``issue_done_valid`` and counted.
     - DR-2
   * - issue during the hold
     - errors
     - a second issue of a warp 1, 2 or 3 cycles after the first, with the new head ready. No rule error, and the bit stays 0 until the second report.
     - DR-2
   * - first transfer after ``hresetn``
     - ahb_reset
     - a write and a read in the first cycle after the bus reset
     - DR-8
   * - return errors up to the core reset
     - core_reset
     - with CONTROL at 0x1, stray returns raise ``ret_error`` in slices 0 to 3 in every cycle until ``core_rst_n`` falls, so that the last errors are still on their way to the counters when the reset arrives. The reset is held for 40 cycles, longer than the counter windows, and no return comes after it. After the sweep and 24 more cycles, STATUS bits 2:0 read 0 and a snapshot shows every ``RET_ERRORS`` at 0. Then again in slices 4 to 7.
     -
   * - held reads across a core reset
     - reset_reads
     - stray returns raise ``RET_ERRORS(0)`` every cycle, a snapshot is taken, and 0x108 is read in every ``hclk`` cycle while ``core_rst_n`` is low for about nine core cycles. The fall is swept from 0.2 to 2.0 ns after an address phase in 0.2 ns steps. Every read gives the snapshot's value with OKAY or ERROR, and 0 with OKAY after the first ERROR. Some read must end with ERROR, and 0x108 reads 0 once STATUS bit 0 has fallen.
     - DR-7
   * - snapshot write ended by a core reset
     - snapshot_reset
     - with CONTROL at 0x1, a write of 0x7, 0x4 or 0x6 waits behind a snapshot for its answer to fall, and ``core_rst_n`` falls 0 to 3 ``hclk`` cycles into its data phase. The write ends with ERROR, CONTROL still reads 0x1, and returns after the sweep are counted and shown by the next snapshot.
     - DR-7

Faults in the RTL
-----------------

``make bench-fault-selftest`` (in CI) builds the bench on a copy of the RTL
with one line changed, for each fault of ``tests/cases/bench_faults.json``.
A caught fault must fail its named run with its named message. A listed miss
must pass every run, and the self-test fails once some run catches it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - fault
     - verdict
     - how
   * - ``sb_counters``: the return-error event register keeps its value through a core reset
     - caught
     - return errors up to the core reset (core_reset run)
   * - ``sb_counters``: the intake-stall event register keeps its value through a core reset
     - listed miss
     - every run passes it. The likely cause, from reading the core reset runs and not proved: no run has an intake stall in the last cycles before a core reset held longer than the counter windows, so the stall that the fault counts after the release is never judged.
   * - ``sb_counters``: the rule-error event register keeps its value through a core reset
     - listed miss
     - every run passes it, with the same likely cause for rule errors, which also leaves STATUS bit 2 unjudged after such a reset.

The same fault in the allocation-stall event register fails the core_reset
run (a held ``ALLOC_STALLS`` one above its range); it was run once by hand
and is not in the case file.

Review rows DR-10 to DR-13 are covered outside the bench, and the bench case
of DR-14 belongs to the ECO revision.

ECO revision
------------

The ECO revision's bench is this bench with ``eco/tb.patch`` applied to a copy,
which ``make eco-rtl`` does after the RTL patch. With ``ECO_REVISION`` defined
it checks the ECO revision of the interface note. Without the define the
patched bench checks the base revision as before, so it also runs on the base
RTL. In both revisions ``+test`` takes a comma-separated list of tests, which
run one after the other in one simulation, so that every run of the base list
and the ECO cases fit in the twelve runs of the ECO design:

* ``test=workload``, ``hazards``, ``stalls``, ``tokens``,
  ``core_reset,reset_reads,snapshot_reset``, ``ahb_reset``, ``registers``,
  ``columns``, ``random +seed=1`` and ``random +seed=2`` as in the base
  revision
* ``test=conflicts,errors``
* ``test=eco_queue,eco_clear_write,eco_held_lookup,eco_burst,eco_core_reset,eco_ahb_reset,eco_own_write,eco_report_wait,eco_hold_start``

The bench keeps a model of each slice's ``clear_depth``. A return at the pins
in cycle r joins it in cycle r + 3, one waiting token is picked a cycle, and a
picked token leaves three cycles after its pick. The lower count picks every
token at once. The higher count passes over a returned token while its own
allocation write may still be held, which is while a clear has been picked
two cycles before every cycle since the write was loaded. The backlog flag is
kept for each count. These checks replace or join those of the base revision:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - specification
     - review row
   * - each report and token come at least 4 cycles after the issue, in order, and later only while a token is in the clear queue; a report missing 400 cycles on is taken as lost
     - ECO revision, Tokens and issue reports
     - DR-17
   * - ``alloc_ready`` is 0 in cycle c if the lower count's flag is set in c - 3, if a clear is sure to be picked in c - 3 and a long issue is reported in c, and if an accepted issue is still queued behind the allocation stage
     - ECO revision, ``alloc_ready``
     - DR-15
   * - ``alloc_ready`` is 1 if the higher count's flag is clear in c - 3, no clear can meet a valid allocation write, no issue is queued and eight tokens can be free
     - ECO revision, ``alloc_ready``
     -
   * - ``CLEAR_HIGH`` is at least the lower count, which replaces the base floor of tokens behind allocation writes
     - AHB-Lite registers
     -

Directed cases of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Returns named here come on the return ports in the cycle given. The model
cases follow the note "Model counterexamples and bench cases".

.. list-table::
   :header-rows: 1
   :widths: 22 16 42 20

   * - case
     - run
     - what is checked
     - review row
   * - queue marks
     - eco_queue
     - in slices 0 and 5: five returns in two cycles leave ``alloc_ready`` at 1. Four returns in cycle r and four in r + 1 give 0 in cycles r + 7 to r + 13 and 1 from r + 14, the note's example. Six returns, then one every other cycle, keep the queue between 3 and 5 after it reached six, and ``alloc_ready`` stays 0 until the flag of the bench's count clears.
     -
   * - clear against write
     - eco_clear_write
     - warp 1's clear of r1 and warp 2's allocation write of r5 (both bank 1), with the write's issue 0 to 4 cycles after the return. At 2 they meet in one cycle, the clear is taken, and the long issue right behind the write is reported after 5 cycles instead of 4. The readers of both registers wait exactly for their own loads.
     -
   * - held write against a lookup
     - eco_held_lookup
     - seven bank-1 clears hold warp 0's write of r9 for seven cycles, and a reader of r9 is offered 0 to 7 cycles after the issue, so its table read meets the held write. It must wait for r9's load. In four slices a long issue behind the write is reported late.
     -
   * - texture burst
     - eco_burst
     - slices 2 and 6 take 40 and 48 tokens on long instructions and get them back four a cycle while the scheduler goes on issuing. ``alloc_ready`` is 0 by the seventh cycle of the burst.
     - DR-15
   * - core reset in a burst
     - eco_core_reset
     - ``core_rst_n`` alone with slice 2's queue above six and ``alloc_ready`` 0, returns during the reset. After the sweep ``alloc_ready`` rises with ``intake_ready``, an intake and an issue are taken in that first cycle, and a snapshot goes in when the reset ends.
     - DR-9
   * - bus reset in a burst
     - eco_ahb_reset
     - ``hresetn`` alone while slice 3's burst drains, with a write and two reads in the first bus cycle after it. The core's queue and flag run on, and ``CLEAR_HIGH(3)`` is read afterwards.
     - DR-8
   * - own write held
     - eco_own_write
     - model case "clear of a token whose write is held", with ``LD r9`` issued 0 to 3 cycles after the first returns (2 is the note's cycle 17). Its token comes 4 or more cycles on and returns a cycle later. Once the token has a holder in another warp, ``ADD r9`` issues within 8 cycles of its intake.
     - DR-14
   * - lookup behind a waiting report
     - eco_report_wait
     - model case "lookup behind a waiting issue report", with ``LD r5`` issued 0 to 5 cycles after the first returns. ``ADD r5`` is taken in the cycle of ``LD r5``'s report and issues only after ``LD r5``'s return.
     - DR-15, DR-16
   * - hold start
     - eco_hold_start
     - model case "issues in flight when a hold starts": four long issues back to back at cycles 30 to 33 (31 to 34 in slice 3) as bank-1 clears begin. All are taken, reported in order with one token each, and at least one is reported late.
     - DR-15, DR-17

Every ECO case was run once on the base RTL with ``ECO_REVISION`` defined and
fails there (run record "ECO bench").

Coverage and mutants
--------------------

All runs together must reach 90% of lines and of branches at each level. The
skid queue of the allocation stage and the hold of its write register are
excluded, because the stage can only hold for a long head with no free token,
and ``alloc_ready`` keeps five tokens for the issues that can be in flight.
The same hold leaves mutants that no input can reach, and so does the
saturation of the 32-bit counters, which needs 2^32 events.
