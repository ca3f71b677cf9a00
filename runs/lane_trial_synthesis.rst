.. ---------------------------------------------------------------------------
.. lane_trial_synthesis.rst : first lane synthesis and the sizing choice
.. ---------------------------------------------------------------------------

Lane trial synthesis and the choice of pixels per cycle
=======================================================

1. Runs
-------

The lane was synthesized at full size at the slow corner (slow_1p08V_125C),
with registers kept and clock gates instantiated, from the lane RTL as it
stood shortly before commit 9cd86b9 (the same units and arithmetic). The sizing parameter
``PIXELS_PER_CYCLE`` (P) was then set to 2 and 1 in copies of the RTL, with
nothing else changed. The synthesis estimate of slack includes wires, the
clock tree and port buffers.

The figures of the three runs are given in the following table.

=====  ======  =========  ============  ===============
P      Cells   Registers  Area (um2)    Estimated slack
=====  ======  =========  ============  ===============
4      35,666  5,773      614,686       +0.11 ns
2      27,318  5,163      510,137       +0.04 ns
1      23,566  4,999      468,044       +0.10 ns
=====  ======  =========  ============  ===============

2. Diagnosis
------------

At P = 4 the lane is about 50% over the planned 24,000 cells. The warp,
mismatch and structure-matrix datapaths scale with P, while the two window
buffers (2 x 9 x 128 bits), the two template buffers (2 x 512 bits) and the
slot state do not, so half the area is registers at every P. The worst path
at P = 4 runs from the mismatch products into the 31-bit accumulator.

3. Decision
-----------

P is set to 1, the value nearest 24,000 cells. Every cycle figure of the
lane then scales by 4, and the throughput targets are judged scaled to four
pixels a cycle. The register count is the next lever, since at P = 1 the
lane still starts near 82% in its planned outline (next record).
