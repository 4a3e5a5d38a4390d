First synthesis and the coder count
===================================

The coder partition was synthesised with the flow's synthesis stage (Yosys with
read_slang, SS Liberty with LVT, RVT and SLVT, no adder map, ABC at 1,111 ps)
for one, two and three coders per partition, from the RTL at commit 318e6db
with only ``CODERS_PER_PARTITION`` changed in a copy of the package. The
cycle-model margins are those of the coder specification's cycle model (pass
overhead 4, block overhead 24) on its mixed workload, and the lane figure is the
testbench's workload run at two coders.

.. list-table::
   :header-rows: 1

   * - coders per partition
     - cells
     - cell and macro area (um2)
     - flops and clock gates
     - cycle-model margin
     - samples per cycle
   * - 1
     - 36,734
     - 6,469
     - 5,073
     - -79%
     - 1.08 (model)
   * - 2
     - 72,255
     - 12,728
     - 9,889
     - +10.3%
     - 2.16 (model), 2.142 (testbench, workload run)
   * - 3
     - 107,783
     - 19,075
     - 14,708
     - +40%
     - 3.18 (model)

One coder never sustains 2 samples per cycle, so it is not a candidate (design
review R2). Of two and three, two is nearer the planned 22,000 cells, so
``CODERS_PER_PARTITION`` is 2.

Every coder costs about 35,800 cells, against the 13,400 the plan assumed. Two
estimators take about 18,600 of the partition's 72,255. The locked limit plans
44,000 cells for the partition and the size check allows 1.5 times that, 66,000
logic cells, so the partition is over it by about 9%. The fixes under way are an
estimator shared by the partition's two coders with its results double-buffered
(about 6,600 cells) and narrower estimator arithmetic. The planned sizes in the
documents are corrected to these counts.

The flops also outgrow the scan plan. At about 1,000 flops a chain the coder
partition needs 10 chains, not 6, the rate partition (4,096 flops) 5, not 4,
and the top (6,766 flops on ``clk``) 7, not 4.

Not run here: placement of the three variants, and the rate and top levels at
one and three coders.
