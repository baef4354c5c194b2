gyrfalcon-sb plan
=================

gyrfalcon-sb tracks register dependencies on long-latency requests for one
streaming multiprocessor. The scheduler sends each decoded instruction to one
of eight slices. The slice looks the instruction's registers up in a token
table and parks it in a wake matrix until the loads and texture requests that
it depends on have returned. A warp's bit in the 64-bit ready vector is 1 when
its oldest parked instruction has nothing left to wait for. The matrix is
organized like the dependency matrices discussed in "Register renaming in
front of 6600 scoreboards", with one column per outstanding token rather than
one per function unit.

The block is built in ASAP7 and closed at the SS corner (0.63 V, 100 C) in
two speed grades, 900 MHz and, from release 2.0, 1 GHz (The 1 GHz grade,
below). The ports, registers and cycle-level behaviour are specified in the
interface note, and the integration rules in the integration note.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - macros
     - routing layers
   * - top
     - ``gyrfalcon_sb``
     - 1
     - 12,000 of its own
     - 8 slices
     - M1 to M7
   * - slice
     - ``sb_slice``
     - 8
     - 22,000
     - 4 ``fakeregfile_64x64``
     - M1 to M6

The slice is a hardened partition placed eight times. Its RTL is part of the
top's RTL and is instantiated with no parameter override, so ``TOKENS`` is set
by the slice's default. It is 80, chosen within the accepted 48 to 96 from the
first synthesis, which brought the slice nearest the planned 22,000 cells at
that count (the cell count record in the runs).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``core_clk``
     - 1.111 ns, 1.000 ns at the 1 GHz grade
     - 10 ns
     - slices, steering registers, counters, held counter set
   * - ``hclk``
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns
     - AHB-Lite slave, CONTROL

Uncertainty is 35 ps for setup and 8 ps for hold in both modes, with 5% OCV
derates on cells and nets. In ``func`` the scan enable and scan mode are held
at 0. In ``shift`` they are held at 1 and every chain shifts at 100 MHz. Scan
chains never mix the two clocks, so no lockup latch is needed.

Signals cross between the clocks only in the AHB-Lite register block:

* the snapshot request and answer, each through a two-flop synchronizer
  (four-phase level handshake)
* count_enable and count_clear, levels through two-flop synchronizers,
  taken in the core as one pair once both have held for two cycles
* the core reset state and the sticky error bits, levels through two-flop
  synchronizers into ``hclk``
* the held counter set, which changes only while the AHB side cannot read
  it: on a snapshot's copy, while the bus waits for the answer, and when it
  is zeroed in the last cycle of the core reset flag, while held accesses
  get ERROR

Pipeline and latency
--------------------

Every interface is registered once in the spine next to its slice and once at
the slice's port edge, so no path crosses the slice boundary without a
register at each end.

.. list-table::
   :header-rows: 1

   * - path
     - registers
     - edges
     - limit
   * - return pins to ``warp_ready`` pins
     - top return, slice return, column clear and ready, top ready
     - 4
     - 5
   * - intake pins to ``warp_ready`` pins
     - top intake, slice intake queue, macro read, lane, row insertion and ready, top ready
     - 6
     - 7
   * - accepted issue to ``alloc_token`` and ``issue_done_valid`` pins
     - top issue, slice issue, token, top token
     - 4
     - none, order only

Each limit keeps one spare cycle. The spine may take it for a repeater stage
if placement shows that one cycle does not reach the far slices.

Sizes
-----

The table and matrix sizes follow from the register file and the warp count.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - token table
     - 4 banks x 64 words x 64 bits
     - 8 warps x 256 registers x 8-bit entries = 16 kbit, split by ``r[1:0]``
   * - wake matrix
     - 16 x ``TOKENS`` bits
     - two rows per warp, one column per token
   * - token records
     - ``TOKENS`` x 13 bits
     - warp (3), block (6), clear mask (4)
   * - tokens in flight
     - 8 x ``TOKENS`` per multiprocessor
     - 640 at 80 tokens
   * - intake queue
     - 4 entries
     - slice ready to top ready to scheduler and back: three transfers in flight, plus the one being looked up

At peak the workload offers one instruction to each slice a cycle, of which
about half are long, and four returns a cycle across the tracker. Each slice
then gives about 0.5 tokens a cycle, and 80 tokens cover a mean return latency
of about 160 cycles.

Floorplan
---------

Slice
~~~~~

The slice is a 2:1 rectangle at 48% starting utilization, routed on M1 to M6.
Its outline is fixed from the first synthesis (see the run records).

* The four macros (8.36 x 28 um) stand upright along the north edge, spread
  across the width. Each macro's pin edge faces its own bank logic, and no two
  macros share a pin channel.
* The ports are on the south edge on M5, grouped by interface. The north-row
  copies stand R0 and the south-row copies MX, so the ports always face the
  spine.
* The wake matrix sits in the south centre between the return ports and the
  banks. Intake and allocation logic sit between the ports and the banks.
* A third of the M6 tracks are kept free of slice wires and straps, in
  full-width horizontal bands that stay off the macro strip. The slice's
  abstract shows them free, so the top's buses can cross the slices there.
* In the abstract each port has 72 nm of free M5 on either side, which is
  what M5 asks between a wire and metal wider than 25 nm, such as the
  abstract's obstructions. With 24 nm the top's router found no access point
  on some pins.

Top
~~~

The top is a 3:1 rectangle with the slices in two rows of four, channels of
8 um between them and a spine of about 48 um between the rows, about
540 x 180 um in all. It routes on M1 to M7.

* The scheduler pins of each slice (intake, allocation, ready bits) lie on the
  south edge under that slice's column and run north on M7, which the slices
  leave free.
* The returns enter at the north centre and are registered at the spine
  centre, then broadcast to all eight slices (about 230 um).
* AHB-Lite, ``hclk``, ``hresetn`` and scan enter on the west. The AHB slave,
  the counters and the synchronizers sit at the west end of the spine.
* ``core_clk`` and ``core_rst_n`` enter at the south centre.
* The top reads the slice's abstract without its M6 obstructions and lays
  them over each copy as blockages of its own. The global router closes the
  layer above a macro's obstructions too, so with them in the abstract M7
  had no tracks over the slices for the scheduler wires.

Clock, power and scan
---------------------

* ``core_clk`` enters at the south centre and runs to the spine centre, then
  along the spine to the eight slice clock pins, each at the centre of the
  slice's port edge. The top's tree is balanced to the slices' own insertion
  delay.
* The top's trunk is built by the flow, not by the tree builder: a repeater
  every 35 um from the clock pin up the centre channel to the spine's centre,
  then to each half, each column and each strip of steering registers, so
  every strip sees the same stages. The slices hang on their column's node.
  Each half strip gets tap buffers for a few dozen registers each, the AHB
  side's counter gates get a tap of their own ahead of them, and the tree
  builder grows only the trees below the taps. The tree builder alone had
  stopped its H-tree after two levels on the 12:1 strip region, leaving each
  branch point to drive leaf buffers up to 180 um apart.
* Taps, clock gates and leaf buffers whose registers see the edge early are
  delayed at their input until the registers lie within about 30 ps of each
  other, because the port budgets count from the mean arrival and the port
  registers must stay close to it. The top's insertion delay is kept short,
  because an input's hold and setup lose the 5% derate on the whole clock path
  of its register.
* Clock gates (ASAP7 ICG with the test enable on ``scan_en``) cover the token
  records, the row metadata and each macro's read and write clocks, which are
  gated by their enables.
* The slice's tree is built with the gated registers among its sinks, so that
  its branches reach them. The registers then go back behind their gates,
  leaf buffers left without registers are removed, and each gate hangs beside
  the nearest leaf buffer, so gated and free registers see the same number of
  stages.
* The slice grid has M1 and M2 rails, dense M5 stripes over the macros' M4
  supply pins, and M6 straps outside the reserved bands as its block pins. The
  top adds M6 straps in the spine and M7 straps across the whole die, joined
  to the slices' M6 pins. The parent feeds the top where its M8 straps cross
  the top's M7 straps (integration note).
* Static IR drop is shared out as 1% for the slice and 2% for the top, per
  rail. Sign-off counts each macro at its Liberty power plus 2 mW, about
  7 mW with both clocks running, and the grids are sized on that figure.
* Each slice has four chains on ``core_clk``. The top has one chain on each
  clock. ``scan_mode`` bypasses the reset synchronizer, and no chain ends on a
  synchronizer's first stage.

The ECO
-------

The base revision lets allocation writes beat queued clears at each bank's
write port. The changed revision gives clears the ports and drops
``alloc_ready`` once six tokens are draining, until the count falls to two.
The base is built so that this stays small: the allocation write is one
register with a valid bit and a load enable, which the lookup bypass and the
clear engine already compare against while it is valid; the write-port
priority is one select term per bank; the draining count is a register that
drives ``clear_depth``; and the allocation stage can already hold, with its
queue behind it.

Spare-cell fabric
-----------------

From release 1.1 both levels carry a fabric of spare cells, so that a later
change can be made with metal and via layers alone. The fabric is laid out
after global placement and before the scan stitch (``flow/spares.py``), and
its size is set in the SPARES section of each level's settings.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - where
   * - full
     - a tie cell per polarity, two each of INVx1, NAND2x1 and NOR2x1, NAND2x2,
       NOR2x2, AO21x1, OA21x2, XOR2x1, BUFx4 and two SDFHx1 (16 cells)
     - slice: a 7 x 4 grid of 18.6 x 16.3 um over the core, points on a macro
       moved to the nearest row; top: two staggered rows along the spine,
       32.6 um apart in a row
   * - fast
     - a full group and SLVT versions of the NAND2x2 and NOR2x2 select gates
       (18 cells)
     - slice: at each write port's select drivers, at ``alloc_ready``,
       among the allocator's write-mask and clear-depth registers, and from
       release 2.0 by each pair of ``request_mask`` registers
   * - small
     - the two ties, INVx1, NAND2x1 and BUFx4 (5 cells)
     - top: ten a row in the north and south port rows, 55.6 um apart

A grid point inside a bank fence puts its group in that fence. Where a cell
is still more than 18 um from a full or fast group after global placement, a
further full group goes at the middle of the cells out of reach, which leaves
2 um of the 20 um reach for legalization. At the top the same rule holds the
spine to 28 um of the 30 um reach.

Gate inputs are tied through the group's own tie cells (NAND2, AO21 and OA21
inputs high, the others low), their outputs are left open, and gates and
ties are dont_touch. The flops take D from the low tie, SE from ``scan_en``
and CLK from the functional clock of the flops around them, so the stitch
puts them on the chains and the tree builder balances them. The clock tree's
repair stage then makes them dont_touch. A later change that takes a flop
rewires only its D and its output loads. The starting utilization is
measured before the fabric, which adds about 1.6% of the slice's cell area.

The paths that the known changes lengthen are closed at SS with a setup
reserve of 25 ps over the plain margin: the stage hold from the free-token
count, each write port's select from the allocator's write registers to the
macro's write pins and write clock gate, and ``alloc_ready``'s register. The
flow's repairs see them as max delay exceptions of the period less the
reserve (``reserve_paths`` in the slice's settings). The constraints of
sign-off and of the hand-off views do not hold them.

The 1 GHz grade
---------------

From release 2.0 the same products are closed at 1.0 ns at SS as well as at
1.111 ns. The main line builds at 1.111 ns, and ``GRADE=.1ghz`` builds at
1.0 ns. The function, the pins and
their cycles, the outline and the floorplan stay as they are. The port
budgets are absolute, because they come from the wires across the
multiprocessor, and so are the AHB-Lite clock (400 MHz), the shift clock
(100 MHz), the uncertainty, the derates, the SLVT cap and the split of the
static IR drop. What follows the period:

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz
     - 1 GHz
     - derivation
   * - ``core_clk`` in ``func``
     - 1.111 ns
     - 1.000 ns
     - the grade
   * - crossing bound (longest ``set_max_delay``)
     - 1.111 ns
     - 1.000 ns
     - one ``core_clk`` period, in ``func`` and ``shift``
   * - own skew and clock balance targets
     - 55.55 ps
     - 50 ps
     - 5% of the period
   * - clock balance of the base top at FF
     - 54.6 ps (top-24)
     - at most 49.1 ps
     - 50 ps less the 0.9 ps by which the ECO may move the slice's latest
       register at FF
   * - macro power for IR
     - 2.0 mW
     - 2.25 mW
     - scaled with the clock; the flow's own estimate takes 7.8 mW a macro
       and 51 mW a slice at the top
   * - period less setup uncertainty
     - 1076 ps
     - 965 ps
     - what a top share and a slice share may add up to
   * - skew carried in the port budgets
     - 56 ps
     - 50 ps
     - one port-register window
   * - slice's share of the returns
     - 476 ps
     - 365 ps
     - 965 ps less the 600 ps input budget
   * - slice's share of the intake, allocation and ready ports
     - 676 ps
     - 565 ps
     - 965 ps less the 400 ps budgets
   * - slice's share of ``rst_n`` and ``scan_in``
     - 276 ps
     - 165 ps
     - 965 ps less the 800 ps budgets
   * - slice's share of ``scan_out``
     - 376 ps
     - 265 ps
     - 965 ps less the 700 ps budget
   * - top's own return register at SS
     - about 361 ps
     - about 250 ps
     - the port budget launches from the late clock arrival, with the clock
       path's 5% derate

Every top estimate in the port budgets note stays below its budget at 1 GHz,
with 6 ps more room for the smaller skew. The scan hops still close: slice
to slice 265 + 130 + 50 + 165 = 610 ps, the top's ``scan_in`` pin to slice 0
600 + 130 + 50 + 165 = 945 ps, and slice 4 to the top's ``scan_out`` pin
265 + 130 + 50 + 500 = 945 ps, all within 965 ps. The slice's first flop of a
chain, about 140 ps from ``scan_in``, fits its 165 ps with little to spare.

The stage hold's setup reserve changes its form at 1 GHz. The ECO's held
term is built from RVT spares, so it reaches the stage gates at the same
time whatever the base gains before its own hold nets, and a reserve over
whole paths let the base speed up the cone before the hold net while the
ECO stayed as late. The hold nets are now start points of the flow's
repairs with a required arrival, measured by the ECO script on the placed
trial base (ECO on the placed trial base, in the 1 GHz grade's run record):

.. list-table::
   :header-rows: 1

   * - path set
     - reserve
     - derivation
   * - from a hold net that rises with the hold
     - arrives at 436 ps
     - the ECO's NOR2 after the term, 415.9 ps after the clock of the
       registers that the ECO's flops stand beside, plus 20 ps
   * - from a hold net that falls with the hold
     - arrives at 522 ps
     - the term's inverter and AND-OR gate, 502.2 ps, plus 20 ps
   * - through a hold net
     - 50 ps
     - the ECO's gate over the inverter it replaces, when the base's own
       hold net is the later input (47.5 ps in the trial)
   * - into ``write_valid``'s register
     - 165 ps
     - the ECO's inverter, NOR2 and OA21 from its next state to each hold
       flop (157.8 ps), less 15 ps of setup, plus 20 ps
   * - from ``write_valid``'s register
     - 25 ps
     - the spare gate that the ECO hangs on its QN (18.4 ps in the trial)

The write ports' selects and ``alloc_ready`` keep 25 ps as before. The
fabric adds a fast group by each pair of ``request_mask`` registers, so that
the ECO can clone them within 5 um.
