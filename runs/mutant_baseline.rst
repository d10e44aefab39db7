Mutant check baseline
=====================

The first run of the mutant check in CI (``signoff run signoff/otlrx.toml --only lock,design,bench,mutants``) stopped before drawing any mutant. The bench passed every run on the RTL, but the check first runs the RTL as Yosys reads it, flattened and written back as one module, and there every run that carries data failed::

    with no mutant on, run test=workload of otlrx_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL workload at 47.724 us: out_sof word with MFAS 00 names frame 50944, older than the
    deskew buffer can hold (source at 51189)

A gated-clock race between registers on the free clock and registers behind a clock gate was suspected first, because a flag latency one cycle short gives exactly stale buffer data. A monitor in both readings showed the deskew controller, the read position, the flags and the row starts cycle-identical, which ruled it out. The SRAM contents differed: ``0000000000000041`` against ``a7f6b288703e5441``.

The cause was the writer's word assembly, ``word[8 * (7 - byte_index) +: 8] <= stored_byte``. Yosys turns the variable part-select write into a shift, and its Verilog output gives that as a select of ``stored_byte`` at a negative base. Verilator reads a negative base as 0, so only the byte written at index 7 landed in place. The writer now gives each byte its own enable at a fixed position, which is the same logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Baseline
     - Caught, all modules (bar 26 of 30)
     - Caught, control logic (bar 14 of 20)
   * - before the writer change
     - fails
     - not drawn
     - not drawn
   * - writer with fixed byte positions
     - passes
     - 20
     - 13
   * - bench with per-stream offsets, invalid markers on every stream and a read with data words
     - passes
     - 22
     - 15

The remaining survivors and their reasons are in ``signoff/pending``. Gate-level simulation has not been run yet, so whether a race between gated and free registers appears in the flat netlists is still unchecked.
