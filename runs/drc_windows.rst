DRC windows drawn
=================

Release 1.4
-----------

On release 1.4's layout the whole run of R19 (850 MHz, seed 0) and seeds 41 to 43 (``signoff run
signoff/snoop_filter.toml --only drc --seed N``, each in ``build/signoff/drc_seedN``) ran on the GDS
of commit 343eac2's layout, which R20 rebuilt with the same hash. Every run passed, with no marker
beyond the 12 or 13 rules that stock blocks also break (39,396 to 41,369 such markers a run). The
1.0 GHz run of R19 drew the same 89 windows as the 850 MHz run.

Together the four runs drew 174 of the 442 windows: 1 of the 9 windows that hold ATS pins (not
drawn: 15:9, 15:10, 15:11, 16:9, 17:9, 18:9, 19:9, 21:9), 14 of the 70 macro-channel windows, and
not the notch corner (15:9). The DRC of the windows never drawn is not checked on this layout.

.. code-block:: text

   windows drawn by any run: 174 of 442
   ATS pins on the notch edges: 9 windows, 1 drawn
   macro channels: 70 windows, 14 drawn
   notch corner: 1 windows, 0 drawn, not drawn 15:9
   run full: 89 windows, 41369 markers
   run drc_seed41: 89 windows, 39792 markers
   run drc_seed42: 89 windows, 39396 markers
   run drc_seed43: 89 windows, 40277 markers

Release 1.2
-----------

Sign-off's DRC runs the flow's KLayout deck on a sample of the die's 442 windows, 89 in each run,
drawn with a weight that favours windows with more signal wires. Each further seed
(``signoff run signoff/snoop_filter.toml --only drc --seed N`` with its own ``--out``) draws
another sample. On the layout of release 1.2 the whole run R10 (seed 0) and seeds 21 to 24 ran on
the same GDS. Every run passed: no marker beyond the 12 to 13 rules that stock blocks also break,
which sign-off does not judge (39,870 to 41,973 such markers a run).

``make drc-windows`` (``scripts/drc_windows.py``) takes the window size from sign-off's
description of its decks (10 um), which gives 26 columns by 17 rows over the die, and names each
drawn window as column:row from the southwest corner. It counts the markers that sign-off listed
in each window and checks which windows of interest were drawn: the windows that hold the 54 ATS
pins, the notch corner and the gaps between facing SRAM pin edges (the macro channels), from the
final DEF. Sign-off divides the die evenly into those windows (9.853 by 9.418 um), not into 10 um
squares from its corner: in 40 windows of R10's run the shapes of each lay inside one cell of the
even grid and none inside a 10 um square. The release 1.1 record left this open.

Together the five runs drew 176 of the 442 windows. The notch corner was drawn, and 7 of the 9 ATS
pin windows. Two ATS windows, 16:9 and 21:9 along the notch's south edge, were never drawn, nor 55
of the 70 macro-channel windows. Those windows hold few signal wires, so the weighted
draw rarely picks them. The DRC of the windows never drawn is not checked on this layout, and the
README lists it. Release 1.1's layout had 181 windows drawn by five runs.

.. code-block:: text

   die 256.176 x 160.110 um, 26 columns by 17 rows of windows (9.853 by 9.418 um, from a size of 10
       um)
   run full: 89 windows, 41776 markers; window and its marker count: 14:4 548, 14:2 549, 12:2 560,
       13:1 547, 13:5 684, 12:1 621, 13:2 515, 14:3 596, 15:2 408, 14:5 535, 13:3 770, 8:4 587, 4:5
       333, 4:10 363, 15:4 419, 14:1 628, 9:5 437, 12:6 626, 8:7 598, 17:4 504, 8:1 445, 9:4 481,
       11:4 673, 7:7 579, 13:6 708, 15:3 414, 9:0 341, 7:9 617, 5:5 475, 4:7 453, 11:10 525, 9:1
       369, 10:6 682, 8:3 597, 11:9 543, 12:9 527, 9:2 342, 10:7 626, 7:10 611, 10:0 454, 11:5 573,
       14:10 569, 6:6 511, 7:5 497, 15:5 422, 17:3 594, 11:7 494, 5:11 498, 17:8 534, 7:8 538, 14:6
       574, 14:9 521, 15:8 391, 8:6 537, 12:10 516, 4:6 415, 8:0 404, 17:6 514, 3:6 472, 5:7 516,
       11:8 479, 9:6 494, 7:2 389, 7:3 469, 15:1 370, 10:12 338, 15:6 418, 17:2 401, 12:0 453, 17:5
       447, 12:7 418, 16:4 437, 12:8 425, 5:6 412, 10:2 359, 12:11 398, 13:7 358, 15:9 241, 5:9
       354, 3:9 346, 6:7 339, 18:5 331, 16:2 299, 4:4 247, 15:11 133, 17:1 274, 19:7 259, 6:1 193,
       19:6 210
   run full: markers by rule: GATE.S.1 22, LIG.LISD.S.7 8, LIG.S.4-5 5491, M1.S.2 5466, M4.S.3 26,
       M4.S.4 16, M4.S.5 2205, M5.S.5 436, V0.S.1 490, V2.M3.AUX.2 5345, V4.M5.AUX.2 10997,
       V5.M6.AUX.2 10819, V7.M8.AUX.2 455
   run drc_seed21: 89 windows, 39870 markers; window and its marker count: 14:4 548, 13:4 596, 12:2
       560, 13:1 547, 12:1 621, 13:2 515, 15:2 408, 14:5 535, 13:3 770, 12:4 579, 12:3 648, 4:10
       363, 15:4 419, 14:1 628, 12:6 626, 8:5 495, 8:7 598, 10:11 455, 8:1 445, 9:4 481, 11:4 673,
       9:3 454, 13:6 708, 15:3 414, 9:0 341, 11:6 608, 16:3 378, 11:3 567, 5:5 475, 8:2 469, 10:5
       653, 9:1 369, 11:9 543, 9:7 531, 12:9 527, 9:2 342, 10:7 626, 7:10 611, 11:5 573, 14:10 569,
       6:6 511, 7:5 497, 15:5 422, 17:3 594, 5:11 498, 7:4 510, 14:6 574, 15:8 391, 3:7 490, 6:11
       521, 4:11 280, 12:10 516, 4:6 415, 8:0 404, 10:10 437, 13:0 490, 7:6 521, 5:7 516, 7:3 469,
       15:1 370, 6:5 464, 15:7 324, 15:6 418, 17:2 401, 13:9 413, 17:5 447, 12:7 418, 2:7 456, 14:7
       400, 3:10 332, 8:8 346, 3:9 346, 2:8 385, 7:16 360, 14:0 351, 18:6 356, 9:8 286, 11:12 307,
       13:8 325, 15:11 133, 16:5 351, 7:15 208, 3:11 253, 4:14 134, 22:2 237, 19:3 174, 18:9 60,
       8:16 158, 24:7 226
   run drc_seed21: markers by rule: GATE.S.1 22, LIG.LISD.S.7 24, LIG.S.4-5 5187, M1.S.2 5184,
       M4.S.3 29, M4.S.4 19, M4.S.5 2040, M5.S.5 406, V0.S.1 424, V2.M3.AUX.2 5093, V4.M5.AUX.2
       10895, V5.M6.AUX.2 10061, V7.M8.AUX.2 486
   run drc_seed22: 89 windows, 41973 markers; window and its marker count: 14:4 548, 13:4 596, 13:1
       547, 13:5 684, 12:1 621, 13:2 515, 14:5 535, 13:3 770, 12:4 579, 8:4 587, 12:3 648, 4:10
       363, 12:5 659, 15:4 419, 14:1 628, 12:6 626, 8:5 495, 8:7 598, 17:4 504, 10:11 455, 8:1 445,
       11:4 673, 9:3 454, 13:6 708, 15:3 414, 9:0 341, 11:6 608, 7:9 617, 16:3 378, 11:3 567, 10:5
       653, 5:10 508, 11:10 525, 9:1 369, 10:6 682, 8:3 597, 7:10 611, 11:5 573, 14:10 569, 6:6
       511, 7:5 497, 15:5 422, 11:7 494, 14:8 518, 17:8 534, 14:6 574, 14:9 521, 3:8 492, 15:8 391,
       3:7 490, 6:11 521, 17:7 454, 16:8 516, 4:11 280, 8:0 404, 10:3 448, 17:6 514, 10:4 460, 3:6
       472, 7:6 521, 11:8 479, 11:2 473, 9:6 494, 14:11 462, 7:2 389, 7:3 469, 13:10 452, 18:8 457,
       10:12 338, 15:6 418, 17:2 401, 4:9 360, 17:5 447, 5:6 412, 8:11 373, 5:9 354, 2:8 385, 6:7
       339, 14:0 351, 18:6 356, 18:5 331, 9:8 286, 18:3 290, 6:12 292, 7:14 236, 17:9 100, 1:2 188,
       4:3 138, 19:9 56
   run drc_seed22: markers by rule: LIG.LISD.S.7 4, LIG.S.4-5 5597, M1.S.2 5610, M4.S.3 34, M4.S.4
       20, M4.S.5 2093, M5.S.5 422, V0.S.1 457, V2.M3.AUX.2 5423, V4.M5.AUX.2 11234, V5.M6.AUX.2
       10611, V7.M8.AUX.2 468
   run drc_seed23: 89 windows, 40648 markers; window and its marker count: 13:4 596, 12:2 560, 13:5
       684, 12:1 621, 14:5 535, 12:4 579, 8:4 587, 12:3 648, 4:5 333, 4:10 363, 12:5 659, 14:1 628,
       9:5 437, 8:5 495, 8:7 598, 17:4 504, 10:11 455, 9:3 454, 7:7 579, 13:6 708, 9:0 341, 11:6
       608, 7:9 617, 11:3 567, 10:5 653, 11:10 525, 9:1 369, 10:6 682, 11:9 543, 11:1 555, 12:9
       527, 9:2 342, 16:7 503, 11:5 573, 14:10 569, 7:5 497, 11:7 494, 5:11 498, 14:8 518, 17:8
       534, 7:8 538, 7:4 510, 3:8 492, 3:7 490, 6:11 521, 17:7 454, 11:11 451, 12:10 516, 10:9 511,
       4:6 415, 8:0 404, 10:3 448, 10:10 437, 18:7 491, 10:8 479, 13:0 490, 10:4 460, 3:6 472, 7:6
       521, 5:7 516, 6:10 487, 7:2 389, 18:8 457, 10:12 338, 15:7 324, 15:6 418, 17:2 401, 12:0
       453, 14:7 400, 12:11 398, 13:7 358, 11:0 374, 3:9 346, 13:11 360, 6:9 375, 7:16 360, 14:0
       351, 9:8 286, 16:2 299, 6:12 292, 4:16 225, 6:4 266, 7:1 335, 7:13 259, 17:1 274, 18:2 231,
       24:2 160, 13:13 169, 20:9 0
   run drc_seed23: markers by rule: GATE.S.1 44, LIG.LISD.S.7 24, LIG.S.4-5 5418, M1.S.2 5406,
       M4.S.3 30, M4.S.4 16, M4.S.5 1903, M5.S.5 380, V0.S.1 451, V2.M3.AUX.2 5384, V4.M5.AUX.2
       11280, V5.M6.AUX.2 9776, V7.M8.AUX.2 536
   run drc_seed24: 89 windows, 41546 markers; window and its marker count: 14:4 548, 13:4 596, 14:2
       549, 12:2 560, 13:1 547, 13:5 684, 14:5 535, 13:3 770, 12:4 579, 8:4 587, 4:5 333, 4:10 363,
       12:5 659, 15:4 419, 14:1 628, 12:6 626, 8:5 495, 8:7 598, 17:4 504, 11:4 673, 9:3 454, 7:7
       579, 13:6 708, 15:3 414, 9:0 341, 11:6 608, 4:8 413, 7:9 617, 16:3 378, 11:3 567, 8:2 469,
       10:5 653, 4:7 453, 5:10 508, 9:1 369, 10:6 682, 8:3 597, 11:9 543, 11:1 555, 9:7 531, 9:2
       342, 10:7 626, 7:10 611, 10:0 454, 14:10 569, 6:6 511, 7:5 497, 17:3 594, 11:7 494, 5:11
       498, 14:8 518, 7:4 510, 3:7 490, 17:7 454, 16:8 516, 11:11 451, 10:9 511, 4:6 415, 8:0 404,
       17:6 514, 13:0 490, 11:2 473, 9:6 494, 13:10 452, 18:8 457, 15:1 370, 10:12 338, 15:7 324,
       12:0 453, 17:5 447, 12:8 425, 2:7 456, 5:6 412, 7:12 408, 13:7 358, 8:9 382, 15:9 241, 8:11
       373, 2:8 385, 13:11 360, 6:7 339, 15:10 173, 4:4 247, 15:11 133, 7:14 236, 17:9 100, 8:12
       229, 20:9 0, 0:1 174
   run drc_seed24: markers by rule: GATE.S.1 33, LIG.LISD.S.7 8, LIG.S.4-5 5549, M1.S.2 5589,
       M4.S.3 35, M4.S.4 21, M4.S.5 2143, M5.S.5 426, V0.S.1 481, V2.M3.AUX.2 5123, V4.M5.AUX.2
       10739, V5.M6.AUX.2 10905, V7.M8.AUX.2 494
   windows drawn by any run: 176 of 442
   ATS pins on the notch edges: 9 windows, 7 drawn, not drawn 16:9 21:9
   macro channels: 70 windows, 15 drawn, not drawn 1:0 1:1 1:3 1:4 1:12 1:13 1:14 1:15 1:16 3:0 3:1
       3:2 3:3 3:4 3:12 3:13 3:14 3:15 3:16 4:0 4:1 4:2 4:12 4:13 4:15 10:13 10:14 10:15 10:16
       11:13 11:14 11:15 11:16 12:12 12:13 12:14 12:15 12:16 13:12 13:14 13:15 13:16 21:0 21:1 21:2
       21:3 21:4 22:0 22:1 22:3 22:4 24:0 24:1 24:3 24:4
   notch corner: 1 windows, 1 drawn
