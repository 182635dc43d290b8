// ----------------------------------------------------------------------------
// tap_latency_tb.sv  Cycles from last buffer read to new slice taps
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tap_latency_tb;

    localparam int LIMIT    = 6;
    localparam int SLICES   = 8;
    localparam int UPDATES  = 4;
    localparam int HORIZON  = 12;
    localparam int MAX_EDGE = 3200;

    logic        clk_mod      = 1'b0;
    logic        clk_fe       = 1'b0;
    logic        rst_mod_n    = 1'b0;
    logic        rst_fe_n     = 1'b0;
    logic [31:0] mod_s1_data  = '0;
    logic [31:0] mod_s2_data  = '0;
    logic [31:0] fe_cfg_data  = '0;
    logic        fe_cfg_valid = 1'b0;
    logic        fe_rsp_ready = 1'b1;

    wire  [7:0]  mod_dither;
    wire  [31:0] fe_out_data;
    wire         fe_out_valid;
    wire         fe_cfg_ready;
    wire  [31:0] fe_rsp_data;
    wire         fe_rsp_valid;
    wire  [15:0] scan_out;

    ncf dut (
        .clk_mod      (clk_mod),
        .mod_s1_data  (mod_s1_data),
        .mod_s2_data  (mod_s2_data),
        .mod_dither   (mod_dither),
        .clk_fe       (clk_fe),
        .fe_out_data  (fe_out_data),
        .fe_out_valid (fe_out_valid),
        .fe_cfg_data  (fe_cfg_data),
        .fe_cfg_valid (fe_cfg_valid),
        .fe_cfg_ready (fe_cfg_ready),
        .fe_rsp_data  (fe_rsp_data),
        .fe_rsp_valid (fe_rsp_valid),
        .fe_rsp_ready (fe_rsp_ready),
        .rst_mod_n    (rst_mod_n),
        .rst_fe_n     (rst_fe_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'b0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks, reset and random stimulus
    // ------------------------------------------------------------------------

    always #0.5 clk_mod = ~clk_mod;

    initial begin
        #0.23;
        forever #1.0 clk_fe = ~clk_fe;
    end

    initial begin
        #100.3;
        rst_mod_n = 1'b1;
        rst_fe_n  = 1'b1;
    end

    // Stage-2 samples stay within -4 to 3, about 5.5 a sample in power, so
    // that no block is held by the update's power limits.
    int unsigned random_state = 32'h1F2E3D4C;

    always @(negedge clk_mod) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        mod_s1_data = random_state;
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        for (int lane = 0; lane < 8; lane++) begin
            mod_s2_data[4*lane +: 4] = {random_state[4*lane+2], random_state[4*lane +: 3]};
        end
    end

    // ------------------------------------------------------------------------
    // Probes, sampled mid-cycle for the coming edge
    // ------------------------------------------------------------------------

    function automatic bit last_read(bit enable_2, bit write_2, logic [7:0] address_2,
                                     bit enable_3, bit write_3, logic [7:0] address_3);
        return enable_2 && !write_2 && address_2 == 8'd255 && enable_3 && !write_3 && address_3 == 8'd255;
    endfunction

    logic [12*14-1:0] slice_taps [SLICES];
    logic [12*14-1:0] previous   [SLICES];

    assign slice_taps[0] = dut.u_cancel.u_slice_0.taps;
    assign slice_taps[1] = dut.u_cancel.u_slice_1.taps;
    assign slice_taps[2] = dut.u_cancel.u_slice_2.taps;
    assign slice_taps[3] = dut.u_cancel.u_slice_3.taps;
    assign slice_taps[4] = dut.u_cancel.u_slice_4.taps;
    assign slice_taps[5] = dut.u_cancel.u_slice_5.taps;
    assign slice_taps[6] = dut.u_cancel.u_slice_6.taps;
    assign slice_taps[7] = dut.u_cancel.u_slice_7.taps;

    int edge_count   = 0;
    int read_edge    = -1;
    int measured     = 0;
    int failures     = 0;
    int worst        = 0;

    always @(posedge clk_mod)
        edge_count++;

    always @(negedge clk_mod) begin
        int changed;
        int first_changed;

        // Slice registers loaded at the edge just passed
        changed = 0;
        first_changed = -1;
        for (int s = 0; s < SLICES; s++) begin
            if (slice_taps[s] !== previous[s]) begin
                changed++;
                if (first_changed < 0)
                    first_changed = s;
            end
            previous[s] = slice_taps[s];
        end
        if (changed > 0 && rst_mod_n && edge_count > 8) begin
            if (changed != SLICES) begin
                $display("TAP LATENCY: %0d of %0d slices changed at edge %0d", changed, SLICES, edge_count);
                failures++;
            end
            if (read_edge >= 0) begin
                measured++;
                if (edge_count - read_edge > worst)
                    worst = edge_count - read_edge;
                $display("TAP LATENCY: read at edge %0d, taps at edge %0d, %0d cycles",
                         read_edge, edge_count, edge_count - read_edge);
                if (edge_count - read_edge > LIMIT)
                    failures++;
                read_edge = -1;
            end else begin
                $display("TAP LATENCY: taps changed at edge %0d with no buffer read before", edge_count);
                failures++;
            end
        end

        // Last read of a block is issued at the coming edge
        if (read_edge >= 0 && edge_count - read_edge > HORIZON) begin
            $display("TAP LATENCY: no tap change within %0d cycles of the read at edge %0d", HORIZON, read_edge);
            read_edge = -1;
        end
        if (last_read(dut.u_correlator.u_sram_b0_2.enable, dut.u_correlator.u_sram_b0_2.write,
                      dut.u_correlator.u_sram_b0_2.address, dut.u_correlator.u_sram_b0_3.enable,
                      dut.u_correlator.u_sram_b0_3.write, dut.u_correlator.u_sram_b0_3.address) ||
            last_read(dut.u_correlator.u_sram_b1_2.enable, dut.u_correlator.u_sram_b1_2.write,
                      dut.u_correlator.u_sram_b1_2.address, dut.u_correlator.u_sram_b1_3.enable,
                      dut.u_correlator.u_sram_b1_3.write, dut.u_correlator.u_sram_b1_3.address))
            read_edge = edge_count + 1;

        if (measured >= UPDATES || edge_count >= MAX_EDGE) begin
            if (measured < UPDATES)
                $display("TAP LATENCY: only %0d updates measured", measured);
            if (failures == 0 && measured >= UPDATES)
                $display("TAP LATENCY PASS: %0d updates, worst %0d cycles, limit %0d", measured, worst, LIMIT);
            else
                $display("TAP LATENCY FAIL: %0d updates, worst %0d cycles, limit %0d, %0d faults",
                         measured, worst, LIMIT, failures);
            $finish;
        end
    end

endmodule
