Top: clock tree, routing and first sign-off
============================================

The top was taken from synthesis to GDS with ``make final
LEVEL=gyrfalcon_sb`` on 8 threads, with the routed slice (run slice-6) read
from its abstract and its timing views for SS, FF and TT, which were written
from the slice's final database and SPEF with the tree built. Timing is at SS
for setup and FF for hold. The slice's register files have a typical view
only, so every figure that rests on the slice's view is an estimate.

Clock tree
----------

Three runs failed at the clock tree stage before the one recorded below.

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

.. code-block:: text

   gen_slice\[0\].u_slice: clock pin at 438.2 ps after 3 delay buffers, registers near 630.7 ps against 618.2 ps
   gen_slice\[2\].u_slice: clock pin at 452.3 ps after 1 delay buffers, registers near 644.8 ps against 618.2 ps
   [INFO DPL-0034] Detailed placement failed on the following 112 instances:
