Sizing: FMA pipes per lane
==========================

The first synthesis of every level was made at commit ``0d38dba`` with the
project's synthesis script at the slow corner (``make synth-LEVEL``), once
with ``FMA_PIPES = 2`` and once with ``FMA_PIPES = 1`` in ``mcg_pkg``. The
generator and the top do not depend on the parameter. The placed total counts
the lane four times.

==================  ===============  ===============
Level               FMA_PIPES = 2    FMA_PIPES = 1
==================  ===============  ===============
``mcg_lane``        59,323           50,633
``mcg_normgen``     28,671           28,671
``mcg_top`` (own)   21,668           21,668
Placed total        287,633          252,873
Against 126,000     +161,633         +126,873
==================  ===============  ===============

Both values are far above the planned 126,000 cells. The rule of the plan is
to take the value whose placed total comes nearer 126,000, so we set
``FMA_PIPES = 1``. A third pipe was not tried, since the generator's two
normals per cycle already feed four lanes of two pipes.

Where the cells are. A lane at two pipes holds six FP32 fused multiply-adds
(3,316 cells each in a unit synthesis), an exp unit (2,378), the score unit's
ten fixed-point multipliers, 13,000 flip-flops and the parameter registers.
The arithmetic alone is about 23,000 cells, nearly the whole planned lane.
The generator's correlation has ten multipliers (9,700 cells) and its
Threefry pipeline 6,000. About 5,000 cells of the generator are inverters
that keep register polarity on flops with only an inverted output. Nothing
was padded or left out to move these counts.

Consequence. With one pipe a lane takes one normal word every 8 cycles, and
the four lanes make one underlying-step per cycle, half the planned rate.
The locked goal is per pipe, so the workload run must still show at least
0.99 steps per cycle per pipe.
