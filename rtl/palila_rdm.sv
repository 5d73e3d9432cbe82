module palila_rdm #(
    parameter int EB_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        p0_clk,
    input  logic        p0_rst_n,
    input  logic        p0_frame,
    input  logic [5:0]  p0_lane,
    input  logic        p1_clk,
    input  logic        p1_rst_n,
    input  logic        p1_frame,
    input  logic [5:0]  p1_lane,
    input  logic        p2_clk,
    input  logic        p2_rst_n,
    input  logic        p2_frame,
    input  logic [5:0]  p2_lane,
    input  logic        p3_clk,
    input  logic        p3_rst_n,
    input  logic        p3_frame,
    input  logic [5:0]  p3_lane,
    input  logic        hit_valid,
    input  logic [31:0] hit_data,
    output logic        hit_ready,
    output logic        out_valid,
    output logic [35:0] out_data,
    input  logic        out_credit,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_in,
    input  logic        cfg_shift,
    input  logic        cfg_capture,
    input  logic        cfg_update,
    output logic        cfg_out,
    input  logic        test_mode,
    input  logic        scan_en,
    // chains are stitched in the layout flow
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    logic         core_rst_n;
    // the ring reset clears the ring at once and is also retimed inside config_ring
    // verilator lint_off SYNCASYNCNET
    logic         ring_rst_n;
    // verilator lint_on SYNCASYNCNET
    logic [3:0]   port_clk;
    logic [3:0]   port_rst_n;
    logic [3:0]   port_frame;
    logic [23:0]  port_lane;
    logic [3:0]   link_rst_n;
    logic [3:0]   port_enable;
    logic [11:0]  lane_map;
    logic [3:0]   config_loaded;
    logic [4:0]   source_valid;
    logic [159:0] source_data;
    logic [4:0]   source_pop;
    logic [255:0] parity_count;
    logic [63:0]  framing_count;
    logic [63:0]  overflow_count;

    // core and ring resets
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    // ports
    assign port_clk = {p3_clk, p2_clk, p1_clk, p0_clk};
    assign port_rst_n = {p3_rst_n, p2_rst_n, p1_rst_n, p0_rst_n};
    assign port_frame = {p3_frame, p2_frame, p1_frame, p0_frame};
    assign port_lane = {p3_lane, p2_lane, p1_lane, p0_lane};

    for (genvar n = 0; n < 4; n++) begin : g_port
        port_slice #(
            .EB_DEPTH (EB_DEPTH)
        ) u_port (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .test_mode      (test_mode),
            .scan_en        (scan_en),
            .port_clk       (port_clk[n]),
            .port_rst_n     (port_rst_n[n]),
            .port_frame     (port_frame[n]),
            .port_lane      (port_lane[6 * n +: 6]),
            .link_rst_n     (link_rst_n[n]),
            .port_enable    (port_enable[n]),
            .lane_map       (lane_map[3 * n +: 3]),
            .config_loaded  (config_loaded[n]),
            .head_valid     (source_valid[n]),
            .head_data      (source_data[32 * n +: 32]),
            .head_pop       (source_pop[n]),
            .parity_count   (parity_count[64 * n +: 64]),
            .framing_count  (framing_count[16 * n +: 16]),
            .overflow_count (overflow_count[16 * n +: 16])
        );
    end

    // hit bus and merger
    hit_buffer u_hit_buffer (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .hit_valid (hit_valid),
        .hit_data  (hit_data),
        .hit_ready (hit_ready),
        .out_valid (source_valid[4]),
        .out_data  (source_data[159:128]),
        .out_pop   (source_pop[4])
    );

    merger u_merger (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .src_valid  (source_valid),
        .src_data   (source_data),
        .src_pop    (source_pop),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_credit (out_credit)
    );

    // configuration ring
    config_ring u_config_ring (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (ring_rst_n),
        .cfg_in         (cfg_in),
        .cfg_shift      (cfg_shift),
        .cfg_capture    (cfg_capture),
        .cfg_update     (cfg_update),
        .cfg_out        (cfg_out),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .parity_count   (parity_count),
        .framing_count  (framing_count),
        .overflow_count (overflow_count),
        .port_clk       (port_clk),
        .link_rst_n     (link_rst_n),
        .port_enable    (port_enable),
        .lane_map       (lane_map),
        .config_loaded  (config_loaded),
        .test_mode      (test_mode),
        .scan_en        (scan_en)
    );

    assign scan_out = 8'd0;

endmodule
