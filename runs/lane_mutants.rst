Lane mutants and the RTL as Yosys reads it
==========================================

The mutant check of ``signoff`` builds the lane's bench on the RTL as Yosys
reads it, flattened, before it plants any mutant. Three runs on
``signoff/matane_lane.toml`` decided the work below.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - all modules
     - control logic
   * - before 318e6db
     - pass
     - 28 of 30
     - 14 of 20
   * - 7aa25c4 to f0305a1
     - every run fails with no mutant planted
     - not judged
     - not judged
   * - 9aec185
     - fail on all modules
     - 25 of 30 (85% needed)
     - passes

With no mutant planted, every run failed on the coder's segments, first with
only byte lane 0 of each byte-buffer word kept, later with short segments::

    workload: packet frame 1 tag e40000 (entry 0): 17 beats, expected 48
    workload: packet frame 1 tag e40000 (entry 0): segment length (beat 1 byte 5) is 57, expected 50

The same RTL passed every run in Verilator. Bisecting with one partition at a
time in its Yosys form put the fault in the coder partition, and there in two
writes through a part-select at a signal position: a state column chosen by
index in ``coder_pkg.sv`` and a byte lane chosen by the fill count in
``coder_ring.sv``. Yosys writes each as a select with a negative base, which is
legal and which Icarus reads correctly, but which Verilator 5.046 reads as
zero, so every position but the first was lost. Lowering those cells to gates
in a scratch netlist made the unit test pass, which confirmed the cause.

The fix spells both writes as a compare against each fixed position. The
coder's unit tests and the lane bench passed on the RTL, and all twelve bench
runs then passed in the Yosys form. The coder design notes now forbid the
construct.

The mutant score at 9aec185 is below the bar over all modules. The survivors
are an estimator neighbour-count bit, the ring's free-space constant, the
dispatcher's first load of the rate settings, a pass-length entry's clock gate
on the other edge, and one bit of a bit-plane engine slot. They stand in
``signoff/pending`` until the bench has sharper cases. Not run here: mutants
at the partitions' own configurations, and gate-level simulation.
