DRC windows drawn
=================

Sign-off's DRC runs the flow's KLayout deck on a sample of the die's 442 windows, 89 in each run,
drawn with a weight that favours windows with more signal wires. Each further seed
(``signoff run signoff/snoop_filter.toml --only drc --seed N`` with its own ``--out``) draws
another sample. On the layout of release 1.1 the whole run R8 (seed 0) and seeds 11 to 14 ran on
the same GDS. Every run passed: no marker beyond the 11 to 13 rules that stock blocks also break,
which sign-off does not judge (38,131 to 43,122 such markers a run). Seeds 15 and 16 were planned
and not run, for want of machine time.

``make drc-windows`` (``scripts/drc_windows.py``) places each drawn window on a grid of 26 columns
by 17 rows as column:row from the southwest corner, counts the markers that sign-off listed in it,
and checks which windows of interest were drawn: the windows that hold the 54 ATS pins, the notch
corner and the gaps between facing SRAM pin edges (the macro channels), from the final DEF. The
script divides the die evenly (9.853 by 9.418 um cells) and finds a window by the middle of the
markers listed in it, so the positions are approximate. If sign-off's windows are 10 um squares
from the origin, as 26 by 17 windows would also fit, the rows from 8 upward read one too high here,
and the ATS pins lie in row 8 and at 15:9 and 15:10; which it is was not checked.

Together the five runs drew 181 of the 442 windows. The notch corner was drawn, and 3 of the 9 ATS
pin windows. Six ATS windows, 15:10 and 17:9 to 21:9 along the notch's south edge where the page
pins stand, were never drawn, nor 55 of the 70 macro-channel windows. Those windows hold few signal
wires, so the weighted draw rarely picks them. The DRC of the windows never drawn is not checked on
this layout, and the README lists it. Release 1.0's layout had 207 windows drawn by eight runs.

.. code-block:: text

   die 256.176 x 160.110 um, 26 columns by 17 rows of windows
   run full: 89 windows, 41691 markers; window and its marker count: 14:3 550, 13:3 593, 12:3 653,
       12:1 413, 12:2 468, 15:3 342, 13:1 447, 12:6 675, 8:1 437, 11:4 606, 8:4 563, 11:1 574, 13:2
       546, 11:5 756, 13:5 712, 11:6 609, 5:7 622, 14:2 569, 14:1 440, 8:7 577, 13:6 677, 5:11 442,
       17:4 457, 5:8 605, 7:9 629, 4:6 426, 4:5 331, 7:8 551, 7:2 461, 11:9 532, 8:0 419, 7:10 623,
       6:10 530, 17:6 528, 9:1 356, 9:0 321, 10:6 649, 5:6 473, 9:4 425, 14:5 692, 6:6 499, 7:7 548,
       8:6 543, 12:10 513, 10:0 453, 15:4 368, 10:2 450, 11:7 531, 6:9 533, 15:1 239, 16:4 516, 15:8
       391, 14:9 499, 12:11 520, 8:3 528, 9:2 338, 4:10 348, 7:3 532, 17:8 472, 15:2 340, 17:1 505,
       11:10 445, 5:9 495, 11:8 488, 12:0 496, 17:3 456, 9:6 465, 12:9 456, 12:7 420, 14:7 449, 7:5
       496, 6:7 431, 15:5 424, 14:10 407, 10:12 353, 15:9 280, 14:6 485, 8:10 430, 13:7 460, 5:5
       389, 3:6 402, 15:6 269, 17:2 386, 4:4 178, 3:9 261, 19:7 260, 19:6 234, 4:3 121, 6:1 193
   run full: markers by rule: LIG.S.4-5 5587, M1.S.2 5597, M4.S.3 32, M4.S.4 24, M4.S.5 2115, M5.S.5
       388, V0.S.1 448, V2.M3.AUX.2 5397, V4.M5.AUX.2 11201, V5.M6.AUX.2 10457, V7.M8.AUX.2 445
   run drc_seed11: 89 windows, 43122 markers; window and its marker count: 14:3 550, 13:3 593, 12:3
       653, 12:1 413, 12:2 468, 12:4 552, 15:3 342, 13:1 447, 12:6 675, 11:3 664, 8:1 437, 11:4 606,
       8:4 563, 13:2 546, 11:5 756, 13:5 712, 10:11 455, 10:10 444, 5:7 622, 14:2 569, 8:7 577, 13:6
       677, 5:11 442, 10:5 574, 7:4 507, 5:8 605, 7:9 629, 4:6 426, 7:2 461, 11:9 532, 7:10 623,
       6:10 530, 17:6 528, 7:6 543, 10:1 440, 13:10 534, 5:6 473, 11:2 435, 6:5 549, 8:6 543, 12:10
       513, 9:5 476, 8:2 515, 16:6 518, 4:7 421, 4:8 409, 10:2 450, 9:7 581, 11:7 531, 14:8 483,
       5:10 484, 16:4 516, 14:9 499, 12:11 520, 8:3 528, 10:7 584, 11:11 505, 10:3 461, 9:2 338,
       4:10 348, 18:7 473, 17:8 472, 17:1 505, 13:9 507, 5:9 495, 3:8 477, 11:0 479, 8:8 437, 12:0
       496, 17:3 456, 18:6 469, 4:9 364, 8:5 497, 10:8 479, 15:7 364, 6:7 431, 8:9 413, 15:9 280,
       13:7 460, 3:6 402, 16:5 418, 18:8 368, 2:7 371, 14:0 296, 3:4 282, 6:12 268, 4:15 167, 0:9
       225, 19:7 260
   run drc_seed11: markers by rule: LIG.LISD.S.7 4, LIG.S.4-5 5799, M1.S.2 5802, M4.S.3 36, M4.S.4
       24, M4.S.5 2199, M5.S.5 390, V0.S.1 512, V2.M3.AUX.2 5651, V4.M5.AUX.2 11618, V5.M6.AUX.2
       10596, V7.M8.AUX.2 491
   run drc_seed12: 89 windows, 39622 markers; window and its marker count: 13:4 476, 13:3 593, 12:3
       653, 12:4 552, 15:3 342, 4:11 426, 12:6 675, 11:3 664, 11:4 606, 11:1 574, 12:5 685, 11:5
       756, 13:5 712, 11:6 609, 5:7 622, 10:4 551, 14:2 569, 8:7 577, 13:6 677, 5:11 442, 10:5 574,
       9:3 349, 7:4 507, 7:9 629, 4:6 426, 7:8 551, 11:9 532, 8:0 419, 6:10 530, 7:11 583, 17:6 528,
       9:0 321, 10:6 649, 13:10 534, 5:6 473, 14:5 692, 11:2 435, 6:5 549, 12:10 513, 4:7 421, 13:11
       535, 4:8 409, 6:11 527, 5:10 484, 15:8 391, 14:9 499, 12:11 520, 11:11 505, 9:2 338, 4:10
       348, 7:3 532, 13:8 501, 18:7 473, 17:8 472, 15:2 340, 13:9 507, 5:9 495, 3:8 477, 16:8 484,
       8:8 437, 9:6 465, 17:0 391, 12:7 420, 14:7 449, 8:5 497, 10:8 479, 15:7 364, 13:0 398, 6:7
       431, 3:5 369, 8:9 413, 3:6 402, 15:6 269, 14:0 296, 7:16 341, 13:12 282, 7:13 307, 18:5 290,
       16:9 92, 1:16 198, 13:15 190, 4:3 121, 16:2 230, 4:0 138, 8:12 194, 15:16 0, 25:9 0, 15:11 0,
       25:1 174
   run drc_seed12: markers by rule: GATE.S.1 33, LIG.LISD.S.7 16, LIG.S.4-5 5309, M1.S.2 5311,
       M4.S.3 39, M4.S.4 23, M4.S.5 2006, M5.S.5 386, V0.S.1 438, V2.M3.AUX.2 4996, V4.M5.AUX.2
       10724, V5.M6.AUX.2 9846, V7.M8.AUX.2 495
   run drc_seed13: 89 windows, 38131 markers; window and its marker count: 13:3 593, 12:1 413, 12:2
       468, 12:4 552, 15:3 342, 12:6 675, 8:1 437, 11:4 606, 8:4 563, 13:2 546, 11:5 756, 13:5 712,
       14:2 569, 8:7 577, 5:11 442, 10:5 574, 9:3 349, 7:4 507, 5:8 605, 7:9 629, 4:6 426, 4:5 331,
       7:8 551, 7:2 461, 14:4 611, 7:11 583, 17:6 528, 9:1 356, 9:0 321, 17:7 548, 10:6 649, 5:6
       473, 9:4 425, 11:2 435, 6:5 549, 8:2 515, 10:0 453, 16:6 518, 4:7 421, 15:4 368, 4:8 409,
       10:2 450, 9:7 581, 11:7 531, 15:1 239, 14:8 483, 5:10 484, 16:4 516, 15:8 391, 14:9 499, 8:3
       528, 10:7 584, 11:11 505, 9:2 338, 4:10 348, 13:8 501, 18:7 473, 15:2 340, 11:10 445, 13:9
       507, 16:8 484, 11:0 479, 12:9 456, 17:0 391, 10:8 479, 15:7 364, 6:7 431, 3:5 369, 15:9 280,
       13:7 460, 5:5 389, 6:8 395, 9:8 293, 14:11 333, 7:16 341, 12:8 285, 7:15 251, 6:12 268, 18:4
       246, 9:10 161, 1:16 198, 13:15 190, 3:10 227, 1:0 174, 14:13 217, 15:12 0, 21:6 105, 25:9 0,
       0:15 168
   run drc_seed13: markers by rule: GATE.S.1 33, LIG.LISD.S.7 24, LIG.S.4-5 5138, M1.S.2 5119,
       M4.S.3 37, M4.S.4 23, M4.S.5 1776, M5.S.5 325, V0.S.1 421, V2.M3.AUX.2 4955, V4.M5.AUX.2
       10534, V5.M6.AUX.2 9250, V7.M8.AUX.2 496
   run drc_seed14: 89 windows, 39809 markers; window and its marker count: 13:4 476, 12:1 413, 12:2
       468, 15:3 342, 4:11 426, 12:6 675, 11:3 664, 8:1 437, 11:4 606, 11:1 574, 13:2 546, 11:5 756,
       10:11 455, 11:6 609, 10:10 444, 10:4 551, 14:2 569, 14:1 440, 13:6 677, 5:11 442, 17:4 457,
       9:3 349, 7:4 507, 5:8 605, 7:9 629, 4:6 426, 7:8 551, 7:2 461, 11:9 532, 8:0 419, 7:10 623,
       9:1 356, 9:0 321, 17:7 548, 13:10 534, 9:4 425, 11:2 435, 8:6 543, 12:10 513, 10:0 453, 16:6
       518, 4:7 421, 15:4 368, 4:8 409, 10:2 450, 11:7 531, 6:11 527, 6:9 533, 15:1 239, 14:8 483,
       5:10 484, 16:4 516, 12:11 520, 8:3 528, 10:7 584, 11:11 505, 9:2 338, 4:10 348, 13:8 501,
       17:8 472, 17:1 505, 5:9 495, 11:8 488, 17:0 391, 8:5 497, 15:7 364, 7:5 496, 14:10 407, 10:12
       353, 17:5 435, 15:9 280, 14:6 485, 8:10 430, 13:7 460, 6:8 395, 16:5 418, 7:1 439, 7:16 341,
       7:15 251, 12:12 248, 3:4 282, 7:13 307, 4:15 167, 3:3 237, 14:12 226, 2:5 231, 2:12 148, 2:15
       112, 22:6 210
   run drc_seed14: markers by rule: GATE.S.1 33, LIG.LISD.S.7 20, LIG.S.4-5 5226, M1.S.2 5238,
       M4.S.3 40, M4.S.4 28, M4.S.5 1878, M5.S.5 342, V0.S.1 433, V2.M3.AUX.2 5197, V4.M5.AUX.2
       11208, V5.M6.AUX.2 9647, V7.M8.AUX.2 519
   windows drawn by any run: 181 of 442
   ATS pins on the notch edges: 9 windows, 3 drawn, not drawn 15:10 17:9 18:9 19:9 20:9 21:9
   macro channels: 70 windows, 15 drawn, not drawn 1:1 1:2 1:3 1:4 1:12 1:13 1:14 1:15 3:0 3:1 3:2
       3:12 3:13 3:14 3:15 3:16 4:1 4:2 4:12 4:13 4:14 4:16 7:12 7:14 10:13 10:14 10:15 10:16 11:12
       11:13 11:14 11:15 11:16 12:13 12:14 12:15 12:16 13:13 13:14 13:16 21:0 21:1 21:2 21:3 21:4
       22:0 22:1 22:2 22:3 22:4 24:0 24:1 24:2 24:3 24:4
   notch corner: 1 windows, 1 drawn
