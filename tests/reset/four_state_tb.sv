`timescale 1ns / 1ps

module four_state_tb;

    localparam int PORTS = 4;
    localparam real ASSERT_NS = 1.0;
    localparam real RESET_NS = 400.0;
    localparam real WATCH_NS = 1000.0;

    logic             clk = 1'b0;
    logic             rst_n = 1'b1;
    logic [PORTS-1:0] port_clk = '0;
    logic [PORTS-1:0] port_rst_n = '1;
    logic             cfg_clk = 1'b0;
    logic             cfg_rst_n = 1'b1;
    logic             hit_ready;
    logic             out_valid;
    logic [35:0]      out_data;
    logic             cfg_out;
    logic [7:0]       scan_out;
    logic [10:0]      control;

    int errors = 0;
    int checks = 0;
    bit in_reset = 1'b0;
    bit watching = 1'b0;
    int clk_edges_after_reset = -1;
    int ready_edge = -1;

    // every input but the clocks and resets is held low
    palila_rdm u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .p0_clk      (port_clk[0]),
        .p0_rst_n    (port_rst_n[0]),
        .p0_frame    (1'b0),
        .p0_lane     (6'd0),
        .p1_clk      (port_clk[1]),
        .p1_rst_n    (port_rst_n[1]),
        .p1_frame    (1'b0),
        .p1_lane     (6'd0),
        .p2_clk      (port_clk[2]),
        .p2_rst_n    (port_rst_n[2]),
        .p2_frame    (1'b0),
        .p2_lane     (6'd0),
        .p3_clk      (port_clk[3]),
        .p3_rst_n    (port_rst_n[3]),
        .p3_frame    (1'b0),
        .p3_lane     (6'd0),
        .hit_valid   (1'b0),
        .hit_data    (32'd0),
        .hit_ready   (hit_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_credit  (1'b0),
        .cfg_clk     (cfg_clk),
        .cfg_rst_n   (cfg_rst_n),
        .cfg_in      (1'b0),
        .cfg_shift   (1'b0),
        .cfg_capture (1'b0),
        .cfg_update  (1'b0),
        .cfg_out     (cfg_out),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // functional clocks, out of phase with each other
    initial begin
        #0.7;
        forever #4.25 clk = !clk;
    end
    initial begin
        #3.1;
        forever #25.0 cfg_clk = !cfg_clk;
    end
    for (genvar n = 0; n < PORTS; n++) begin : g_port_clock
        initial begin
            #(1.3 + 2.9 * n);
            forever #10.0 port_clk[n] = !port_clk[n];
        end
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %0.1f ns: %s", $realtime, message);
    endfunction

    // control outputs, never unknown once reset has been applied, and at their reset values during it
    assign control = {hit_ready, out_valid, cfg_out, scan_out};

    always @(negedge clk) begin
        if (in_reset || watching) begin
            checks++;
            if ((^control) === 1'bx)
                fail($sformatf("hit_ready %b, out_valid %b, cfg_out %b, scan_out %b", hit_ready, out_valid, cfg_out, scan_out));
        end
        if (in_reset && control !== 11'd0)
            fail($sformatf("in reset: hit_ready %b, out_valid %b, cfg_out %b, scan_out %b", hit_ready, out_valid, cfg_out, scan_out));
        if (watching && (out_valid !== 1'b0 || cfg_out !== 1'b0))
            fail($sformatf("idle after reset: out_valid %b, cfg_out %b", out_valid, cfg_out));
    end

    always @(posedge clk)
        if (clk_edges_after_reset >= 0) begin
            clk_edges_after_reset++;
            if (hit_ready === 1'b1 && ready_edge < 0)
                ready_edge = clk_edges_after_reset;
        end

    initial begin
        // every reset pin high at time 0 and low shortly after, so that each asynchronous clear sees an edge
        #(ASSERT_NS);
        rst_n = 1'b0;
        port_rst_n = '0;
        cfg_rst_n = 1'b0;
        #10.0;
        in_reset = 1'b1;
        #(RESET_NS - 10.0);
        in_reset = 1'b0;
        rst_n = 1'b1;
        port_rst_n = '1;
        cfg_rst_n = 1'b1;
        watching = 1'b1;
        clk_edges_after_reset = 0;
        #(WATCH_NS);
        watching = 1'b0;

        if (ready_edge < 3 || ready_edge > 8)
            fail($sformatf("hit_ready rose at clk edge %0d after reset", ready_edge));
        if (hit_ready !== 1'b1)
            fail($sformatf("hit_ready %b while the hit bus is idle", hit_ready));
        if (errors == 0) begin
            $display("FOUR STATE PASS: %0d samples, hit_ready up at clk edge %0d after reset", checks, ready_edge);
            $finish;
        end else begin
            $display("FOUR STATE FAIL: %0d errors in %0d samples", errors, checks);
            $fatal(1);
        end
    end

endmodule
