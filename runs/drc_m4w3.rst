Top DRC: rule M4.W.3 over the slices' register files
=====================================================

The whole sign-off of run top-9 failed ``drc`` on one rule, in the 213 of
the top's 1,064 windows that the deck sampled:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2390 s
           fail rule/M4.W.3: 2744 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (31.31, 7.15) in gyrfalcon_sb, (31.53, 7.15) in gyrfalcon_sb, (33.83, 7.15) in gyrfalcon_sb and 2741 more; stock blocks have none
           note: the deck ran on 213 of the die's 1064 windows; --seed draws others

The slice's own run (slice-8) passed ``drc`` on 36 of its 98 windows, with
one note that the top's run does not print:

.. code-block:: text

   note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64

We found that both runs see the same shapes, and that only the way the
command draws the register file differs. The slice's layout and the GDS
merge are right, and nothing in the flow was changed. The marker stays on
the pending list as a fault of the command, and an own check stands in.

The markers
-----------

The coordinates in ``violations.txt`` are the top's. Slice 4 is placed FS at
1.296 2.700 um, which the GDS writes as a mirrored copy at 1.296 69.930 um,
so the first marker (31.314 7.098 to 7.194 um) lies at 30.018 62.784 um in
the slice, in bank 0 (placed at 25.218 38.112 um). Each of the 2,744
markers lies on one of the register file's M4 supply pins (1,390 on VSS and
1,354 on VDD), in 21 of the 32 register files.

In the deck, ``M4.W.3`` takes the vertical edges of every M4 piece narrower
than 481 nm and flags those 48, 96, ... 480 nm long, so a short piece of M4
must be an odd multiple of 24 nm tall. At the first marker the M4 is the
bottom pad of a ``via4_5_216_96_2_1_250_58`` of the slice's macro grid,
216 nm wide and 96 nm tall (30.018 to 30.234 um by 62.736 to 62.832 um),
with two V4 cuts under the M5 strap. It covers the full height of the VSS
pin ``RECT 0.096 24.624 8.264 24.720``. Alone it is 96 nm (4 x 24 nm) tall
and 216 nm wide, so both of its vertical edges are flagged, which gives two
markers per pad. Joined to the pin's metal it is part of an 8.168 um strip,
whose vertical edges are too far apart for the rule to pair them, so the
rule has nothing to flag.

The two GDS files
-----------------

The slice cell inside the top's GDS was compared with the slice's own GDS
in KLayout, flattened, on every layer that either file holds (39 layers,
M4, V3, V4, M5 and the pin layers among them). The XOR is empty on every
layer. In a window of 3 x 1 um around the first marker both hold the same
three M4 pads, six V4 cuts, six M5 straps and no V3, and the top adds no
shape of its own there. The register file is an empty cell in both, since
the kit ships no layout for it. The GDS merge in ``flow/gds.py`` is
therefore not at fault.

What each run gives the deck
----------------------------

The command cuts the GDS into window files that the deck reads. Its note
says that it draws a black box as its LEF pins, and it does so for the
cells that the checked database places. In the slice's run the register
files are placed in the slice's database, so the pins are drawn on M4. In
the top's run they are inside ``sb_slice``, a hardened block with a GDS, and
no pin is drawn. The window files show this directly:

.. list-table::
   :header-rows: 1

   * - window file
     - M4 at the pad (slice coordinates)
   * - slice, seed 0, window34 (bank 0, pad at 30.018 50.448 um)
     - one piece, 25.314 to 33.482 um by 50.448 to 50.544 um (pin and pads)
   * - top, window55 (bank 0 of slice 4, pad at 30.018 62.784 um)
     - the pads alone, 216 x 96 nm each

Raw ``M4.W.3`` items in the windows' marker databases, before the command's
filtering:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - windows over a register file
     - raw M4.W.3 items
   * - slice-8 sign-off, seed 0
     - 36 of 98
     - 7 of 24
     - 0
   * - seeds 1, 2, 3, 4, 5, 7, 10 and 13
     - 36 of 98 each
     - 19 of 24 in all
     - 0
   * - top-9 sign-off
     - 213 of 1,064
     - not counted
     - 3,580 in 41 windows, 2,744 once each window keeps only its own

Windows checked in the slice
----------------------------

The slice's die is cut into 14 x 7 windows of 9.45 x 9.60 um. The four
register files cover 24 of them (columns 2, 3, 6, 9, 10 and 13, rows 3 to
6, counted from 0 at the lower left). We ran ``signoff run
signoff/sb_slice.toml --only drc --seed N`` on the files of slice-8, with 4
cores for seeds 1 to 4 and 3 cores after, and named each window file's
square by the small shapes it holds. The draw favours windows with many
signal wires, so the squares over the middle of the macros come up rarely.
To choose seeds 5, 7, 10 and 13, seeds 5 to 37 were started, their window
files read and the runs stopped before the deck ran.

.. list-table::
   :header-rows: 1

   * - seed
     - deck time (s)
     - register-file windows drawn (column, row)
     - new
   * - 0
     - 962 (slice-8)
     - (2,3) (2,5) (3,5) (6,3) (9,3) (10,3) (10,6)
     - (2,3) (2,5) (3,5) (6,3) (9,3) (10,3) (10,6)
   * - 1
     - 643
     - (2,4) (2,5) (2,6) (6,3) (9,3) (9,5) (13,3) (13,6)
     - (2,4) (2,6) (9,5) (13,3) (13,6)
   * - 2
     - 572
     - (2,3) (2,4) (6,3) (9,3) (13,3)
     - none
   * - 3
     - 652
     - (9,3) (10,3)
     - none
   * - 4
     - 580
     - (2,3) (2,4) (3,3) (3,4) (9,5) (10,3) (13,3)
     - (3,3) (3,4)
   * - 5
     - 679
     - (2,6) (6,3) (9,4) (10,3) (13,3)
     - (9,4)
   * - 7
     - 668
     - (2,3) (2,5) (3,3) (3,5) (9,5) (9,6)
     - (9,6)
   * - 10
     - 781
     - (2,3) (2,4) (6,3) (10,5)
     - (10,5)
   * - 13
     - 650
     - (2,3) (3,6) (6,5) (9,3)
     - (3,6) (6,5)

Every run passed ``drc`` with no raw ``M4.W.3`` item, and 19 of the 24
windows over the register files were checked. In the draws of seeds 0 to
37, the squares (6,4), (6,6), (13,4) and (13,5) never came up, and (10,4)
came up only in seeds 22, 24 and 26, whose decks were not run.

Cause and what stands in
------------------------

The slice's layout does not break the rule: every pad lies on a pin and
joins the pin's metal, which the slice's own run draws. The top's run sees
the same pads without the pins, because it draws a kit macro without layout
only where the checked database places it, and not inside a hardened block.
No change to ``flow/gds.py`` or ``flow/pdn.tcl`` is made. A via with a
72 nm pad would hide the markers, but it would change the grid to suit the
command, and it was not tried.

The row ``gyrfalcon_sb:drc:rule/M4.W.3`` in ``signoff/pending`` now starts
with ``tool:``. The own target ``macro_m4`` (``scripts/macro_m4.py``, run by
``make targets`` at both levels) stands in. It places the register file's
LEF at every copy in the GDS, through the slice's placement in the top, and
requires every M4 shape inside the macro's M4 obstruction to lie on one of
its M4 pins. A pad on a pin joins the pin strip, so ``M4.W.3`` cannot flag
it, and a pad off the pins is reported. The self-test writes a small GDS
with a block placed mirrored, one pad on a VSS pin and one pad 384 nm off
it.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice-8 ``final.gds``
     - PASS, 0 of 1,036 M4 shapes in 4 obstructions off the pins
   * - top-9 ``final.gds``
     - PASS, 0 of 8,288 M4 shapes in 32 obstructions off the pins
   * - ``tests/cases/pad_off_pin.py`` (``make targets-selftest LEVEL=gyrfalcon_sb``)
     - FAIL, 1 of 2 M4 shapes off the pins, at 32.466 6.714 um

Not checked
-----------

- The top's ``drc`` was not run again. The next whole top run will end with
  this row open.
- The slice's deck did not check the windows (6,4), (6,6), (10,4), (13,4)
  and (13,5). The own check reads all four register files whole.
- Only M4 is held to the pins. Over the register files the only other
  markers in either run are of the via rules V5.M6.AUX.2 and V6.M7.AUX.2,
  which stock blocks break too and the command does not judge.
- Of the targets, only ``macro_m4`` was run on the final GDS of both levels.
  The self-test ran at the top level only, because the copy of the slice's
  files used here holds no ``2_pdn.odb`` for the slice's other bad inputs.

Retry with signoff 1.6d
-----------------------

The command's notes for closing ask that every ``tool:`` row be tried again
with its newer version. ``signoff run --only drc`` (signoff 1.6d, ``-j 6``,
own output folder) ran on run top-11's final database and GDS, with slice-9's
views and GDS, unchanged from the whole run of top-11 (commit bd0499b):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2401 s
           fail rule/M4.W.3: 2650 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (32.47, 5.61) in gyrfalcon_sb, (32.68, 5.61) in gyrfalcon_sb, (31.31, 7.15) in gyrfalcon_sb and 2647 more; stock blocks have none
           note: the deck ran on 213 of the die's 1064 windows; --seed draws others

The count and the first places are those of the earlier whole run of
top-11, so the command still draws the register file's pins only at the
level that places it, and the row stays pending as a fault of the command.

A landing that is legal by itself
---------------------------------

A production block's GDS should hold no shape whose legality rests on an
abstract it does not own, so the slice's grid was changed after all. The
grid stage (``flow/pdn.tcl``, commit 2ca38a8) now replaces each of pdngen's
two-cut landings on a register file's M4 supply pin by a via of its own,
``via4_5_rf_216_72_1_1``:

.. list-table::
   :header-rows: 1

   * - layer
     - before (``via4_5_216_96_2_1_250_58``)
     - after (``via4_5_rf_216_72_1_1``)
   * - M4 pad
     - 216 x 96 nm, the pin's full height (4 x 24 nm)
     - 216 x 72 nm (3 x 24 nm), 12 nm inside the pin on either side
   * - V4
     - two cuts of 216 x 24 nm
     - one cut of 216 x 24 nm, as wide as the strap (V4.M5.AUX.2)
   * - M4 enclosure of the cut
     - 7 nm above and below
     - 24 nm above and below (V4.M4.EN.1 asks 11 nm on two opposite sides)
   * - M5 pad
     - 216 x 82 nm
     - 216 x 72 nm, inside the strap

All 1,036 landings were replaced. The via is a block via with the kit's rule
``M5_M4widePWR0p864`` and its own cut count and enclosures, so the DEF carries
it whole. pdngen's unused two-cut via stays in the DEF's via list, since the
database cannot delete a via, and the GDS holds no cell for it. Placement
did not move: the placed database of the new grid matches slice-10's
instance for instance, and the router's and the repair's figures are those
of slice-10 (setup -23.4 ps before the repair and +7.7 ps after it).

Run slice-11 (``make signoff``, products of bed7958) ended in SIGNOFF PASS
with the same figures as slice-10: setup +7.8 ps, hold +5.0 ps, power
26.30 mW. The worst static IR drop is unchanged, because it lies at a clock
buffer, not at a register file. The register files' own supply nodes moved
as one cut per landing would suggest:

.. list-table::
   :header-rows: 1

   * - sign-off ``ir``
     - slice-10 (two cuts)
     - slice-11 (one cut)
   * - worst drop, VDD
     - 6.11 mV (0.87%)
     - 6.11 mV (0.87%)
   * - worst drop, VSS
     - 2.08 mV (0.30%)
     - 2.08 mV (0.30%)
   * - worst register-file node, VDD
     - 0.46 mV
     - 0.59 mV
   * - worst register-file node, VSS
     - 0.76 mV
     - 0.85 mV

The slice's ``drc`` ran on slice-11's files with the seeds of the record,
with 38 and 79 added, found among seeds 38 to 100 by reading their window
files before the deck ran (``signoff run signoff/sb_slice.toml --only drc
--seed N -j 3``, own output folder each). Every run passed:

.. list-table::
   :header-rows: 1

   * - seed
     - deck time (s)
     - register-file windows drawn (column, row)
   * - 0 (the recorded run)
     - see the run
     - (2,3) (2,5) (3,5) (6,3) (9,3) (10,3) (10,6)
   * - 1
     - 548
     - (2,4) (2,5) (2,6) (6,3) (9,3) (9,5) (13,3)
   * - 4
     - 566
     - (2,3) (2,4) (3,3) (3,4) (9,5) (10,3) (13,3)
   * - 5
     - 514
     - (2,6) (6,3) (9,4) (10,3) (13,3)
   * - 7
     - 543
     - (2,3) (2,5) (3,3) (9,5) (9,6)
   * - 10
     - 485
     - (2,3) (2,4) (6,3) (10,5)
   * - 13
     - 483
     - (2,3) (3,6) (6,5) (9,3)
   * - 38
     - 565
     - (2,4) (6,3) (6,4)
   * - 79
     - 593
     - (6,6) (10,3) (10,4) (13,3)

Together they cover 21 of the 24 windows over the register files. The
deck has not checked the three over the middle and top of bank 3. (13,4) and
(13,5) came up in no draw of seeds 0 to 100 (seeds 38 to 100 were drawn on
slice-10's files, whose draws matched slice-11's in seeds 0, 38 and 79), and
(13,6) came up only in seed 1 on slice-8's files, not on slice-11's. The own
check ``macro_m4`` reads all four register files whole.

The top's ``drc`` was first tried on a copy: top-14's final database and
DEF, streamed again by ``flow/gds.py`` around slice-11's GDS, with slice-11's
views (equal to slice-10's) and ``--only drc -j 4`` in its own output
folder. It passed, with no ``M4.W.3`` item, and noted that nothing failed
under the pending row. The row was then removed for both revisions before
the tops' recorded runs began. In those runs (top-15 and eco-top-2, one
``make signoff``) ``drc`` passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2103 s
           note: the deck ran on 213 of the die's 1064 windows; --seed draws others
           note: 139841 markers lie in 17 rules that stock blocks break too, and are not judged

The command's way of drawing a black box only where the checked database
places it is unchanged, and it no longer matters here, since the slice's
layout is legal with or without the register file's pins. ``macro_m4``
stays among the own targets as a check that no M4 of the slice lies in a
register file's obstruction off its pins (0 of 1,036 pads in slice-11, 0 of
8,288 in top-15).

Release 1.1: every window over the register files
-------------------------------------------------

The fabric moved the slice's cells, so the draws were read again on the
release slice (slice-13's ``final.gds``, after its route repair at 19c6ff3).
For 192 seeds between 0 and 299, ``signoff run signoff/sb_slice.toml
--only drc --seed N -j 1`` was started in its own output folder, its 36
window files were read and named by the square their small shapes cover, and
the run was stopped before the deck ran. The squares over the register files
are columns 2, 3, 6, 9, 10 and 13, rows 3 to 6, as before. The seeds below
were then run whole (``-j 2``, own output folder each), and together with the
recorded run's draw (seed 0) they cover all 24 squares:

.. list-table::
   :header-rows: 1

   * - seed
     - register-file windows drawn (column, row)
     - ``drc``
   * - 0 (the recorded run)
     - (2,3) (2,5) (3,5) (6,3) (9,3) (10,3) (10,6)
     - passed (the recorded run of slice-13)
   * - 1
     - (2,4) (2,5) (2,6) (6,3) (9,3) (9,5) (13,3) (13,6)
     - passed, 3 of 3 items, 1,111 s
   * - 68
     - (2,4) (3,3) (3,5) (3,6) (9,3) (10,4) (10,5)
     - passed, 3 of 3 items, 1,252 s
   * - 66
     - (2,4) (2,5) (3,3) (3,4) (6,3) (6,5) (9,3) (10,3)
     - passed, 3 of 3 items, 562 s
   * - 5
     - (2,6) (6,3) (9,4) (10,3) (13,3)
     - passed, 3 of 3 items, 635 s
   * - 7
     - (2,3) (2,5) (3,3) (3,5) (9,5) (9,6)
     - passed, 3 of 3 items, 744 s
   * - 102
     - (6,3) (9,3) (10,3) (10,4) (13,4)
     - passed, 3 of 3 items, 589 s
   * - 204
     - (2,6) (6,6) (9,3) (10,4)
     - passed, 3 of 3 items, 1,267 s
   * - 228
     - (2,3) (3,3) (3,6) (6,3) (6,4) (9,4)
     - passed, 3 of 3 items, 1,253 s
   * - 45
     - (2,5) (6,3) (10,3) (13,5)
     - passed, 3 of 3 items, 601 s

The squares over the middle of the register files come up rarely: of the
192 draws read, (6,4) came up in seeds 38, 124, 125, 130 and 228, (13,5) in
seeds 45 and 141, (13,4) in seeds 102 and 215, and (6,6) in seeds 79, 92 and
204. The script that named the window files was a tool of this work and is
not in the repository; the seeds above are enough to repeat the runs.

The second release build rebuilt the slice at 285578b (run slice-14). Its
DEF, netlist, SPEF and timing views are byte for byte those of slice-13,
and its GDS differs only in the time stamps of its records (1,184 bytes of
40,635,066, the same size), so the draws above cover the slice of the
release as built. The recorded run of slice-14 drew seed 0 again and
passed ``drc``.
