DRC windows drawn
=================

Sign-off's DRC runs the flow's KLayout deck on a sample of the die's 442 windows of 10 um, 89 in
each run, drawn with a weight that favours windows with more signal wires. Each further seed
(``signoff run signoff/snoop_filter.toml --only drc --seed N`` with its own ``--out``) draws
another sample. The whole run R5 (seed 0) and seeds 1 to 7 ran on the layout of R5 and R6, which is
byte for byte the same. Every run passed: no marker beyond the 12 to 14 rules that stock blocks
also break, which sign-off does not judge (37,691 to 41,073 such markers a run).

``make drc-windows`` (``scripts/drc_windows.py``) places each drawn window on the grid as
column:row from the southwest corner, counts the markers that sign-off listed in it, and checks
which windows of interest were drawn: the windows that hold the 54 ATS pins, the notch corner
and the gaps between facing SRAM pin edges (the macro channels), from the final DEF.

Together the eight runs drew 207 of the 442 windows. The notch corner was drawn, and 4 of the 9
ATS pin windows. The five ATS windows along the notch's south edge, 16:9 to 19:9 and 21:9, where
the page pins stand, were never drawn, nor 48 of the 70 macro-channel windows. Those windows hold
few signal wires, so the weighted draw rarely picks them: the whole run alone drew 2 of the ATS
windows and 3 of the channel windows, and the seven further seeds raised that to 4 and 22. The
DRC of the windows never drawn is not checked, and the README lists it.

.. code-block:: text

   die 256.176 x 160.110 um, 26 columns by 17 rows of windows
   run full: 89 windows, 40009 markers; window and its marker count: 7:7 859, 4:5 366, 14:4 401,
       9:4 349, 8:7 689, 10:2 427, 14:5 450, 13:5 424, 11:4 377, 14:3 529, 9:7 684, 13:3 463, 11:5
       512, 9:1 348, 11:7 817, 12:1 485, 4:10 353, 9:6 541, 7:8 618, 15:3 310, 13:2 508, 13:1 693,
       17:4 512, 7:9 628, 14:1 545, 13:6 578, 12:0 374, 10:7 658, 10:6 516, 14:2 456, 8:4 443, 12:2
       492, 17:5 509, 9:2 388, 7:10 593, 8:9 475, 15:2 321, 17:6 547, 14:6 528, 8:6 591, 13:7 642,
       5:11 526, 9:9 447, 5:8 484, 14:9 533, 14:10 518, 15:1 345, 5:7 554, 15:4 388, 4:9 405, 16:4
       583, 11:10 492, 11:8 551, 12:9 468, 12:7 601, 9:8 444, 7:5 498, 12:6 509, 12:10 447, 5:5
       493, 4:6 360, 17:8 431, 7:3 429, 3:9 419, 17:3 432, 15:6 410, 5:9 452, 6:7 406, 6:6 494,
       12:8 436, 6:9 438, 15:5 324, 9:0 286, 8:3 382, 16:2 383, 8:10 392, 8:1 404, 5:6 421, 4:4
       208, 3:6 390, 15:9 177, 12:11 285, 19:7 265, 15:8 155, 10:12 224, 19:6 232, 15:11 78, 4:3
       141, 6:1 168
   run full: markers by rule: LIG.LISD.S.7 8, LIG.S.4-5 5633, M1.S.2 5769, M4.S.3 29, M4.S.4 19,
       M4.S.5 1898, M5.S.5 364, V0.S.1 461, V2.M3.AUX.2 5218, V4.M5.AUX.2 10843, V5.M6.AUX.2 9543,
       V7.M8.AUX.2 224
   run drc_seed1: 89 windows, 37848 markers; window and its marker count: 10:4 448, 14:4 401, 9:4
       349, 10:5 477, 14:5 450, 11:3 491, 9:5 365, 14:3 529, 13:3 463, 11:5 512, 12:1 485, 4:10
       353, 7:8 618, 8:8 524, 12:4 486, 10:11 452, 15:3 310, 13:2 508, 12:3 514, 4:11 350, 17:4
       512, 7:9 628, 13:6 578, 9:3 392, 10:7 658, 10:6 516, 14:2 456, 8:4 443, 12:2 492, 12:5 560,
       9:2 388, 7:10 593, 8:9 475, 17:6 547, 14:6 528, 11:1 549, 11:9 529, 9:9 447, 4:7 484, 14:10
       518, 11:2 488, 15:1 345, 10:9 489, 13:9 482, 6:11 535, 16:4 583, 8:2 416, 18:6 480, 11:10
       492, 16:5 468, 7:6 603, 17:7 480, 11:8 551, 4:8 379, 3:8 473, 5:10 451, 6:10 498, 8:5 491,
       7:4 496, 12:6 509, 12:10 447, 5:5 493, 10:10 445, 13:8 496, 17:3 432, 6:5 465, 16:3 434,
       9:10 320, 16:2 383, 14:7 484, 16:8 374, 2:7 397, 6:8 380, 15:10 157, 6:12 227, 17:0 245, 6:4
       205, 21:0 148, 3:15 249, 3:11 224, 0:10 211, 24:1 167, 1:6 213, 0:11 219, 5:1 164, 20:8 212,
       14:12 206, 25:6 105, 25:3 162
   run drc_seed1: markers by rule: GATE.ACTIVE.S.4 1, LIG.S.4-5 5202, M1.S.2 5376, M4.S.3 17,
       M4.S.4 9, M4.S.5 1588, M5.S.5 290, V0.S.1 423, V2.M3.AUX.2 5297, V4.M5.AUX.2 11376,
       V5.M6.AUX.2 8023, V7.M8.AUX.2 246
   run drc_seed2: 89 windows, 39722 markers; window and its marker count: 7:7 859, 10:4 448, 4:5
       366, 13:4 364, 9:4 349, 10:5 477, 8:7 689, 10:2 427, 14:5 450, 13:5 424, 9:5 365, 14:3 529,
       9:7 684, 13:3 463, 11:5 512, 9:1 348, 11:7 817, 12:1 485, 4:10 353, 11:11 457, 8:8 524, 12:4
       486, 10:11 452, 15:3 310, 13:2 508, 13:1 693, 4:11 350, 17:4 512, 7:9 628, 14:1 545, 13:6
       578, 9:3 392, 12:0 374, 10:7 658, 10:6 516, 14:2 456, 12:2 492, 17:5 509, 8:9 475, 15:2 321,
       11:6 605, 17:6 547, 11:1 549, 5:11 526, 5:8 484, 14:9 533, 14:10 518, 11:2 488, 5:7 554,
       13:9 482, 15:4 388, 6:11 535, 16:4 583, 16:7 486, 13:10 468, 18:6 480, 11:10 492, 17:7 480,
       11:8 551, 12:9 468, 9:8 444, 7:5 498, 12:10 447, 5:5 493, 10:10 445, 11:0 492, 17:8 431,
       17:3 432, 15:6 410, 5:9 452, 6:6 494, 12:8 436, 3:10 347, 15:5 324, 9:0 286, 8:3 382, 9:10
       320, 16:2 383, 8:10 392, 14:7 484, 4:4 208, 6:12 227, 18:4 259, 7:2 240, 10:14 179, 24:6
       210, 25:9 0, 23:9 54, 22:9 0
   run drc_seed2: markers by rule: LIG.LISD.S.7 4, LIG.S.4-5 5511, M1.S.2 5631, M4.S.3 25, M4.S.4
       19, M4.S.5 1917, M5.S.5 352, V0.S.1 505, V2.M3.AUX.2 5305, V4.M5.AUX.2 10858, V5.M6.AUX.2
       9375, V7.M8.AUX.2 220
   run drc_seed3: 89 windows, 38114 markers; window and its marker count: 4:5 366, 14:4 401, 9:4
       349, 8:7 689, 14:5 450, 11:3 491, 9:5 365, 11:4 377, 10:1 518, 9:7 684, 13:3 463, 9:1 348,
       12:1 485, 4:10 353, 9:6 541, 11:11 457, 7:8 618, 8:8 524, 12:4 486, 15:3 310, 13:1 693, 4:11
       350, 17:4 512, 14:1 545, 12:0 374, 14:2 456, 12:2 492, 12:5 560, 17:5 509, 17:6 547, 8:6
       591, 11:1 549, 11:9 529, 5:11 526, 9:9 447, 5:8 484, 14:9 533, 14:10 518, 11:2 488, 10:9
       489, 15:4 388, 6:11 535, 4:9 405, 8:2 416, 13:10 468, 16:5 468, 7:6 603, 4:8 379, 14:0 385,
       3:8 473, 12:9 468, 9:8 444, 8:5 491, 16:6 472, 7:4 496, 7:5 498, 12:6 509, 12:10 447, 18:7
       447, 13:0 472, 10:10 445, 17:8 431, 7:3 429, 13:8 496, 17:3 432, 15:6 410, 5:9 452, 10:8
       474, 6:7 406, 12:8 436, 6:9 438, 15:5 324, 8:11 407, 9:0 286, 18:8 377, 5:6 421, 15:0 221,
       6:8 380, 7:16 320, 19:7 265, 15:8 155, 18:3 220, 4:15 130, 1:15 182, 1:3 192, 4:0 130, 0:11
       219, 5:1 164, 15:13 0
   run drc_seed3: markers by rule: LIG.LISD.S.7 28, LIG.S.4-5 5460, M1.S.2 5604, M4.S.3 18, M4.S.4
       12, M4.S.5 1601, M5.S.5 277, V0.S.1 451, V2.M3.AUX.2 5121, V4.M5.AUX.2 10826, V5.M6.AUX.2
       8462, V7.M8.AUX.2 254
   run drc_seed4: 89 windows, 39623 markers; window and its marker count: 7:7 859, 10:4 448, 13:4
       364, 14:4 401, 10:5 477, 14:5 450, 13:5 424, 11:3 491, 9:5 365, 11:4 377, 10:1 518, 9:7 684,
       13:3 463, 11:5 512, 9:1 348, 12:1 485, 9:6 541, 11:11 457, 12:4 486, 10:11 452, 15:3 310,
       12:3 514, 13:1 693, 4:11 350, 17:4 512, 7:9 628, 14:1 545, 13:6 578, 9:3 392, 10:7 658, 10:6
       516, 14:2 456, 8:4 443, 12:2 492, 9:2 388, 8:9 475, 15:2 321, 11:6 605, 17:6 547, 14:6 528,
       8:6 591, 13:7 642, 7:11 569, 14:10 518, 11:2 488, 10:9 489, 5:7 554, 13:9 482, 6:11 535,
       16:4 583, 16:7 486, 13:10 468, 7:6 603, 14:0 385, 12:9 468, 12:7 601, 5:10 451, 6:10 498,
       16:6 472, 7:4 496, 7:5 498, 12:6 509, 18:7 447, 3:7 460, 5:5 493, 4:6 360, 17:8 431, 15:6
       410, 7:12 419, 10:8 474, 6:5 465, 6:7 406, 9:11 227, 8:11 407, 8:3 382, 5:6 421, 10:0 353,
       3:6 390, 15:7 198, 18:5 284, 5:12 224, 21:0 148, 19:8 231, 4:2 120, 3:2 222, 2:6 222, 0:8
       212, 24:6 210, 25:9 0
   run drc_seed4: markers by rule: GATE.ACTIVE.S.4 1, LIG.LISD.S.7 8, LIG.S.4-5 5425, M1.S.2 5562,
       M4.S.3 24, M4.S.4 18, M4.S.5 1812, M5.S.5 328, V0.S.1 435, V2.M3.AUX.2 5434, V4.M5.AUX.2
       11285, V5.M6.AUX.2 9061, V7.M8.AUX.2 230
   run drc_seed5: 89 windows, 37901 markers; window and its marker count: 10:4 448, 4:5 366, 13:4
       364, 14:4 401, 9:4 349, 10:5 477, 8:7 689, 10:2 427, 13:5 424, 9:5 365, 10:1 518, 14:3 529,
       10:3 531, 9:7 684, 13:3 463, 11:5 512, 9:1 348, 11:7 817, 12:1 485, 11:11 457, 8:8 524, 15:3
       310, 12:3 514, 4:11 350, 17:4 512, 7:9 628, 12:0 374, 10:7 658, 10:6 516, 8:4 443, 12:2 492,
       12:5 560, 7:10 593, 11:6 605, 17:6 547, 8:6 591, 13:7 642, 5:11 526, 5:8 484, 4:7 484, 14:10
       518, 10:9 489, 5:7 554, 13:9 482, 6:11 535, 16:4 583, 8:2 416, 16:5 468, 17:7 480, 14:0 385,
       3:8 473, 12:7 601, 8:5 491, 7:5 498, 12:10 447, 3:7 460, 5:5 493, 10:10 445, 7:3 429, 15:6
       410, 7:12 419, 5:9 452, 6:6 494, 6:9 438, 3:10 347, 9:0 286, 16:3 434, 9:10 320, 14:8 385,
       14:7 484, 8:1 404, 15:0 221, 16:8 374, 3:6 390, 3:16 298, 15:7 198, 18:4 259, 17:0 245, 17:2
       243, 6:4 205, 18:3 220, 0:9 219, 18:1 236, 8:13 171, 23:1 140, 20:8 212, 22:9 54, 20:9 0,
       15:12 0
   run drc_seed5: markers by rule: GATE.S.1 33, LIG.LISD.S.7 4, LIG.S.4-5 5006, M1.S.2 5186, M4.S.3
       26, M4.S.4 18, M4.S.5 1746, M5.S.5 296, V0.S.1 411, V2.M3.AUX.2 5288, V4.M5.AUX.2 11089,
       V5.M6.AUX.2 8534, V7.M8.AUX.2 264
   run drc_seed6: 89 windows, 37691 markers; window and its marker count: 7:7 859, 4:5 366, 13:4
       364, 14:4 401, 9:4 349, 10:5 477, 8:7 689, 10:2 427, 14:5 450, 11:3 491, 10:1 518, 14:3 529,
       9:7 684, 11:5 512, 9:1 348, 11:7 817, 12:1 485, 4:10 353, 9:6 541, 11:11 457, 10:11 452,
       15:3 310, 13:2 508, 17:4 512, 10:7 658, 14:2 456, 12:5 560, 17:5 509, 9:2 388, 8:9 475, 15:2
       321, 11:6 605, 17:6 547, 8:6 591, 11:9 529, 5:8 484, 4:7 484, 14:10 518, 11:2 488, 15:1 345,
       13:9 482, 15:4 388, 4:9 405, 16:4 583, 8:2 416, 13:10 468, 18:6 480, 7:6 603, 4:8 379, 14:0
       385, 3:8 473, 12:9 468, 12:7 601, 5:10 451, 16:6 472, 7:4 496, 7:5 498, 12:10 447, 18:7 447,
       5:5 493, 17:8 431, 17:3 432, 5:9 452, 10:8 474, 12:8 436, 6:9 438, 3:10 347, 9:11 227, 15:5
       324, 8:11 407, 8:3 382, 16:2 383, 8:10 392, 14:7 484, 15:0 221, 4:4 208, 6:8 380, 7:16 320,
       15:10 157, 7:13 309, 7:14 258, 7:2 240, 4:14 134, 3:11 224, 15:12 0, 15:16 0, 20:9 0, 20:9
       0, 22:8 212
   run drc_seed6: markers by rule: LIG.LISD.S.7 24, LIG.S.4-5 5227, M1.S.2 5366, M4.S.3 28, M4.S.4
       20, M4.S.5 1744, M5.S.5 308, V0.S.1 446, V2.M3.AUX.2 5037, V4.M5.AUX.2 10462, V5.M6.AUX.2
       8817, V7.M8.AUX.2 212
   run drc_seed7: 89 windows, 41073 markers; window and its marker count: 7:7 859, 10:4 448, 10:5
       477, 8:7 689, 10:2 427, 13:5 424, 9:5 365, 11:4 377, 14:3 529, 10:3 531, 9:7 684, 13:3 463,
       11:5 512, 9:1 348, 11:7 817, 12:1 485, 11:11 457, 13:2 508, 12:3 514, 4:11 350, 17:4 512,
       7:9 628, 13:6 578, 12:0 374, 10:7 658, 10:6 516, 12:2 492, 12:5 560, 17:5 509, 7:10 593,
       15:2 321, 11:6 605, 8:6 591, 13:7 642, 11:1 549, 11:9 529, 7:11 569, 5:11 526, 9:9 447, 5:8
       484, 14:9 533, 11:2 488, 15:1 345, 10:9 489, 5:7 554, 13:9 482, 15:4 388, 4:9 405, 16:4 583,
       16:7 486, 8:2 416, 13:10 468, 18:6 480, 11:10 492, 16:5 468, 11:8 551, 3:8 473, 12:9 468,
       12:7 601, 9:8 444, 6:10 498, 7:4 496, 12:6 509, 12:10 447, 18:7 447, 13:0 472, 5:5 493, 4:6
       360, 11:0 492, 3:9 419, 7:12 419, 10:8 474, 6:5 465, 12:8 436, 6:9 438, 8:3 382, 18:8 377,
       15:0 221, 10:0 353, 6:8 380, 3:16 298, 7:2 240, 3:5 284, 10:15 175, 3:4 239, 16:1 234, 3:1
       229, 8:14 157, 20:9 0
   run drc_seed7: markers by rule: GATE.ACTIVE.S.4 1, GATE.S.1 33, LIG.LISD.S.7 4, LIG.S.4-5 5807,
       M1.S.2 5922, M4.S.3 35, M4.S.4 23, M4.S.5 1819, M5.S.5 328, V0.S.1 492, V2.M3.AUX.2 5462,
       V4.M5.AUX.2 11432, V5.M6.AUX.2 9455, V7.M8.AUX.2 260
   windows drawn by any run: 207 of 442
   ATS pins on the notch edges: 9 windows, 4 drawn, not drawn 16:9 17:9 18:9 19:9 21:9
   macro channels: 70 windows, 22 drawn, not drawn 1:0 1:1 1:2 1:4 1:12 1:13 1:14 1:16 3:0 3:3 3:12
       3:13 3:14 4:1 4:12 4:13 4:16 7:15 10:13 10:16 11:12 11:13 11:14 11:15 11:16 12:12 12:13
       12:14 12:15 12:16 13:12 13:13 13:14 13:15 13:16 21:1 21:2 21:3 21:4 22:0 22:1 22:2 22:3 22:4
       24:0 24:2 24:3 24:4
   notch corner: 1 windows, 1 drawn
