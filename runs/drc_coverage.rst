DRC coverage of the partitions
==============================

Sign-off's DRC check of an ASAP7 die of more than 36 windows of 10 um checks 36 of them, or a fifth where that is
more, in each run, and a seed chooses which. The bank's die has 182 windows (13 x 14), the tag partition's 154
(22 x 7) and the top's 1,296 (81 x 16). scripts/drc_windows.py lays each die's windows as the deck does,
places every clip of a run by its vias, and maps a top window that falls on a partition into that partition's
master through the instance's placement and orientation; a master's window counts once its whole area is checked.
make drc-windows-fails shows the script failing on bad clips.

Run drc-cover-1 drew seeds with signoff run signoff/LEVEL.toml --only drc --seed N on copies of the release
1.1 partition layouts (run clean-4), two draws side by side at -j 2, each 520 to 640 s for the bank. The
seeds were chosen from a screen of the windows each seed draws, greedily for the windows still unchecked. Every
draw passed with no judged marker.

.. list-table::
   :header-rows: 1

   * - Master
     - Windows
     - Seeds drawn besides the default
     - Covered
   * - ``llc_bank``
     - 182
     - 34: 1 3 6 8 10 14 18 32 33 37 40 41 42 43 48 51 56 58 60 61 69 70 72 73 76 78 80 81 83 84 85 87 89 92
     - 168 (93.9% of the die's area)
   * - ``llc_tag``
     - 154
     - 18: 1 3 4 5 12 13 24 27 28 35 40 43 53 54 56 67 74 77
     - 141 (92.2%)

The top's default draw (260 windows) adds no whole window of either master, since the top's 10 um grid is not
aligned with the partitions' own. 14 of the bank's windows and 13 of the tag partition's were still unchecked when
these figures were taken (the draws were still running), so the goal of every window checked once is not met.

The draws ran on the release 1.1 layouts. The release 1.2 layouts have the same outlines and so the same window
grid, and the same seeds can be drawn on them; that was not done, and their DRC rests on sign-off's default draw
(runs so-spares-2 and so-eco-2).

Later draws
-----------

The draws that were still running added bank seeds 29, 46, 105 and 108 and tag seeds 82, 84, 85 and 89: with the
default draw, 38 seeds cover 172 of the bank's 182 windows and 22 cover 146 of the tag partition's 154, every draw
passing. The windows left (bank c12r6, c5r7, c5r8, c5r10, c4r11, c4r12, c8r13 over an SRAM and c2r11, c10r11,
c1r12 with filler; tag c0r5, c17r5, c21r5, c4r6 over an SRAM and c20r1, c20r2, c21r3, c5r6 with filler) were
drawn by none of the bank seeds 1 to 140 and tag seeds 1 to 115 whose windows were screened. The top's coverage
with its default draw and seeds 2 and 3 is 457 of 1,296 windows on the deck's grid, not the 422 grid cells that
the earlier binning gave.
