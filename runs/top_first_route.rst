Top: clock tree and first routing attempts
==========================================

The top was run from synthesis towards GDS with ``make final
LEVEL=gyrfalcon_sb`` on 8 threads, with the routed slice (run slice-6) read
from its abstract and its timing views for SS, FF and TT, which were written
from the slice's final database and SPEF with the tree built. Timing is at SS
for setup and FF for hold. The slice's register files have a typical view
only, so every figure that rests on the slice's view is an estimate.

Clock tree
----------

No run of the top has been routed yet. Three runs failed at the clock tree
stage, and the fourth stopped at the start of global routing.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - what was seen
     - change that followed
   * - top-5
     - e6a9773
     - Every clock gate was taken off the clock and hung on the register
       tree without a tree below it. The 32 counter gates drive 34
       registers each, which then saw the edge at up to 832 ps against 480
       to 580 ps for the spine. Stopped during the tree's repair.
     - A gate with more than 12 registers stays on the clock and gets its
       own tree (279e891).
   * - top-6
     - 279e891 with the scan enable counted from the mean arrival
     - 3,887 hold endpoints at -600 ps on scan enable pins before the scan
       enable's input delay was counted from the mean clock arrival. After
       that, the slices stood on a shallow tree of their own (clock pins at
       166 to 259 ps), so their registers ran ahead of the top's. Repair
       inserted 1,840 hold buffers and legalization failed (DPL-0036).
     - Delay buffers in front of each slice's clock pin until the mean of
       its clock tree paths meets the median of the top's registers
       (620ec69).
   * - top-7
     - 620ec69
     - The slices' registers now lie within 610 and 645 ps against a median
       of 618 ps, but 1,364 hold endpoints remained, most of them at input
       ports and steering registers whose clock arrives up to 80 ps after
       the mean at FF. 2,231 hold buffers fell inside the spine's fences,
       and legalization failed on 112 of them (DPL-0036).
     - The top's fences, which only guide placement, are dropped before the
       tree is built (fcb9016).
   * - top-8
     - bb6354b
     - Without the fences, legalization still failed on 90 port and hold
       buffers beside the south port rows, where 2,245 hold buffers were
       asked for. With hold left unrepaired at the top, the tree's repair
       passed (setup WNS +31.4 ps at SS, hold WNS -74.9 ps at FF, TNS 0 for
       setup), and global routing stopped in pin access on one slice pin.
     - Open: see below.

.. code-block:: text

   gen_slice\[0\].u_slice: clock pin at 438.2 ps after 3 delay buffers, registers near 630.7 ps against 618.2 ps
   gen_slice\[2\].u_slice: clock pin at 452.3 ps after 1 delay buffers, registers near 644.8 ps against 618.2 ps
   [INFO DPL-0034] Detailed placement failed on the following 112 instances:

.. code-block:: text

   SS setup WNS 31.4 TNS 0.0 hold WNS -96.4 ps
   FF setup WNS 294.1 TNS 0.0 hold WNS -74.9 ps
   [ERROR DRT-0073] No access point for gen_slice\[0\].u_slice/alloc_ready (sb_slice).
   [ERROR DRT-0073] No access point for gen_slice\[4\].u_slice/alloc_ready (sb_slice).

Open after these runs:

- The hold misses at the top come from the spread of its register tree: at
  FF the steering registers next to the input ports see the edge up to 80 ps
  after the mean clock arrival, from which the input budgets count with a
  minimum of 0. The fix belongs in the tree (the spine's leaves), not in
  2,245 hold buffers, so hold repair is off at the top (``repair_hold`` in
  the top's late settings) until the tree is balanced.
- The router finds no access point for ``alloc_ready`` of slices 0 and 4,
  which share a column. No top supply wire and no cell lies within 0.5 um of
  that pin (slice 0's at x = 54.192 um, on the M5 track grid), and removing
  the nearest M7 supply strap did not help. Every other slice pin was
  accessed. Slices 0 and 4 (x = 1.296 um) are the only copies whose origin
  puts the 64 nm M7 track grid at a 16 nm phase, but moving both by 48 nm
  and by 192 nm in a scratch copy left the same two errors, so the phase is
  not the cause. The cause is still open.
- Sign-off, flat timing, the scan flush and the own targets have not run on
  a final top database, because there is none. The scan flush and the flat
  timing ran at the top only on placed databases while they were written.
