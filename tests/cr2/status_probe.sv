// ----------------------------------------------------------------------------
// status_probe.sv  STATUS[3] spans of a testbench run
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module status_probe;

    ncf_tb bench ();

    // Cycles in the testbench's numbering, both ends inclusive. The frame
    // counter sits 8 cycles behind, which the first line confirms.
    int span_first = -1;
    int span_last  = -1;

    always @(negedge bench.clk_mod) begin
        if (bench.rst_mod_n && bench.cycle >= 0) begin
            if (bench.cycle == 780)
                $display("PROBE cycle 780 frame %0d decision %0b", bench.dut.u_correlator.frame,
                         bench.dut.u_correlator.decision);
            if (bench.dut.u_config.status[3] && span_first < 0)
                span_first = bench.cycle;
            if (bench.dut.u_config.status[3])
                span_last = bench.cycle;
            if (!bench.dut.u_config.status[3] && span_first >= 0) begin
                $display("PROBE flag %0d %0d segment %0d", span_first, span_last, bench.segment);
                span_first = -1;
            end
        end
        if (!bench.rst_mod_n && span_first >= 0) begin
            $display("PROBE flag %0d %0d segment %0d, cut by reset", span_first, span_last, bench.segment);
            span_first = -1;
        end
    end

    final begin
        if (span_first >= 0)
            $display("PROBE flag %0d %0d segment %0d, open at the end", span_first, span_last, bench.segment);
    end

endmodule
