ECO bench
=========

The ECO revision's bench is ``eco/tb.patch`` on top of the frozen bench,
compiled with ``ECO_REVISION`` defined. These runs used the patch of commit
1a4d63d and the RTL patch ``eco/rtl.patch`` of commit a83b45c, both applied to
copies by ``make eco-rtl``. The bench list of the ECO design was the one below,
with ``"defines": ["ECO_REVISION"]`` in its bench section:

.. code-block:: text

   +test=workload
   +test=hazards
   +test=conflicts,errors
   +test=stalls
   +test=tokens
   +test=core_reset
   +test=ahb_reset
   +test=registers
   +test=columns
   +test=random +seed=1
   +test=random +seed=2
   +test=eco_queue,eco_clear_write,eco_held_lookup,eco_burst,eco_core_reset,eco_ahb_reset,eco_own_write,eco_report_wait,eco_hold_start

ECO RTL
-------

``signoff run signoff/gyrfalcon_sb.eco.toml --only bench,goals`` (2 jobs):
``bench`` passes all 16 items, and every run ends in BENCH PASS. ``goals``
fails on both workload figures. The base figures are from the frozen bench on
the base RTL (197f431), and the patched bench without the define gives the
same on the base RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - base revision
     - ECO revision
   * - ``lookups_per_kcycle``
     - at least 7,800
     - 8,000
     - 5,409
   * - ``returns_per_kcycle``
     - at least 3,800
     - 3,951
     - 2,691

In the workload run the bench counts 5,875 slice cycles with ``alloc_ready`` at
0 on the hold term and 42 with the backlog flag set, out of 23,120 slice
cycles. The hold term drops ``alloc_ready`` whenever the clear engine has a
picked token while a long issue takes its token, whichever banks the two name.
With half the instructions long and about four returns a cycle, that is a
quarter of all cycles, so the scheduler loses issue slots and intake stalls
behind rule 1. This is a miss of the ECO RTL against the goals, left for the
RTL. The directed cases see no functional miss.

Directed cases on the wrong design
----------------------------------

Each ECO case was run alone on the base RTL with ``ECO_REVISION`` defined
(Verilator by hand, patch of 1a4d63d), where clears never win a port and
``alloc_ready`` has neither term. Every case fails. The bench stops a run at
25 failures, so later checks of some cases were not reached. Without the
define, the same patched bench passes all eleven runs of the list above but
the last on the base RTL, with the base figures.

.. list-table::
   :header-rows: 1

   * - case
     - first failure in the run
     - the case's own check
   * - ``eco_queue``
     - cycle 181: ``alloc_ready[0]`` 1 with at least 8 tokens in the clear queue in cycle 178
     - ``alloc_ready[0]`` 1 in cycle 181, expected 0 from 181 to 187, and 1 in 208, expected 0 from 208 to 217
   * - ``eco_clear_write``
     - cycle 221: ``alloc_ready[0]`` 1 with a clear picked in cycle 218 and a long issue reported
     - slices 1 and 5: the issue behind the write reported after 4 cycles, expected 5
   * - ``eco_held_lookup``
     - cycle 261: ``alloc_ready[0]`` 1 with a clear picked in cycle 258 and a long issue reported
     - slices 1 and 3: the issue behind the held write reported after 4 cycles
   * - ``eco_burst``
     - cycle 156: ``alloc_ready[2]`` 1 with a clear picked in cycle 153 and a long issue reported
     - not reached (25 failures first)
   * - ``eco_core_reset``
     - cycle 132: ``alloc_ready[7]`` 1 with a clear picked in cycle 129 and a long issue reported
     - not reached
   * - ``eco_ahb_reset``
     - cycle 154: ``alloc_ready[3]`` 1 with a clear picked in cycle 151 and a long issue reported
     - not reached
   * - ``eco_own_write``
     - cycle 132: ``alloc_ready[0]`` 1 with at least 7 tokens in the clear queue in cycle 129
     - not reached
   * - ``eco_report_wait``
     - cycle 132: ``alloc_ready[0]`` 1 with at least 7 tokens in the clear queue in cycle 129
     - not reached
   * - ``eco_hold_start``
     - cycle 143: ``alloc_ready[0]`` 1 with a clear picked in cycle 140 and a long issue reported
     - slices 0 and 3: no issue waited behind the held write

The data checks of ``eco_own_write``, ``eco_report_wait`` and
``eco_held_lookup`` (a reader waits for exactly its own load) concern hazards
that the base RTL cannot show. No ECO RTL with the skip or the write bypass
removed was built, so those checks have been seen to fail only through the
generic ready checks of the base bench, not in these cases.

Not run
-------

Coverage, mutants and gate-level simulation of the ECO revision, and the
slice-level ECO design, whose bench list needs the same change.
