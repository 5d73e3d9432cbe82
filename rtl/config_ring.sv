module config_ring (
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         cfg_in,
    input  logic         cfg_shift,
    input  logic         cfg_capture,
    input  logic         cfg_update,
    output logic         cfg_out,
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] parity_count,
    input  logic [63:0]  framing_count,
    input  logic [63:0]  overflow_count,
    input  logic [3:0]   port_clk,
    input  logic [3:0]   link_rst_n,
    output logic [3:0]   port_enable,
    output logic [11:0]  lane_map,
    output logic [3:0]   config_loaded,
    input  logic         test_mode,
    input  logic         scan_en
);

    logic         ring_retimed_n;
    logic         ring_run;
    logic         ring_clk;
    logic [400:0] ring;
    logic [400:0] image;
    logic [15:0]  shadow;
    logic [383:0] counters;
    logic [383:0] snapshot;
    logic         snapshot_clk;
    logic         snapshot_request;
    logic         snapshot_request_seen;
    logic         snapshot_ack;
    logic         snapshot_ack_rst_n;
    logic         snapshot_ack_seen_rst_n;
    logic         snapshot_ack_seen;
    logic         snapshot_take;
    logic         snapshot_wanted;
    logic         request_raise;
    logic         request_done;
    logic         status;
    logic         status_now;

    // shadow and transfer loops are reset at cfg_clk edges only, so a port domain
    // never loads a hold register that is changing
    sync_cell u_ring_retime (
        .clk   (cfg_clk),
        .rst_n (1'b1),
        .d     (cfg_rst_n),
        .q     (ring_retimed_n)
    );

    assign ring_run = test_mode ? cfg_rst_n : ring_retimed_n;

    // shift register
    clock_gate u_ring_gate (
        .clk     (cfg_clk),
        .enable  (cfg_shift || cfg_capture),
        .scan_en (scan_en),
        .gclk    (ring_clk)
    );

    // the configuration fields reset to their defaults, so an update during the
    // reset loads what the shadow is being reset to
    always_ff @(posedge ring_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n)
            ring <= {384'd0, 16'hffff, 1'b0};
        else if (cfg_capture)
            ring <= image;
        else
            ring <= {cfg_in, ring[400:1]};
    end

    assign cfg_out = ring[0];

    // readback image
    for (genvar n = 0; n < 4; n++) begin : g_counters
        assign counters[96 * n +: 64] = parity_count[64 * n +: 64];
        assign counters[96 * n + 64 +: 16] = framing_count[16 * n +: 16];
        assign counters[96 * n + 80 +: 16] = overflow_count[16 * n +: 16];
    end

    assign image = {snapshot, shadow, status_now};

    // shadow, all ones is every port enabled and no lane remapped
    always_ff @(posedge cfg_clk) begin
        if (!ring_run)
            shadow <= '1;
        else if (cfg_update)
            shadow <= ring[16:1];
    end

    // transfer loops, one per port
    for (genvar n = 0; n < 4; n++) begin : g_transfer
        logic       request;
        logic       request_seen;
        logic       ack;
        logic       ack_seen;
        logic       round_start;
        logic       copy_load;
        logic       ring_run_seen;
        logic       copy_current;
        logic       loaded;
        logic [3:0] hold;
        logic [3:0] copy;

        sync_cell u_ack_sync (
            .clk   (cfg_clk),
            .rst_n (1'b1),
            .d     (ack),
            .q     (ack_seen)
        );

        // a ring reset holds the request low and leaves the hold register alone, so a
        // port that is still loading it sees a stable value
        assign round_start = ring_run && ack_seen == request;

        always_ff @(posedge cfg_clk) begin
            if (!ring_run)
                request <= 1'b0;
            else if (round_start)
                request <= !request;
        end

        always_ff @(posedge cfg_clk) begin
            if (round_start)
                hold <= shadow[4 * n +: 4];
        end

        sync_cell u_request_sync (
            .clk   (port_clk[n]),
            .rst_n (1'b1),
            .d     (request),
            .q     (request_seen)
        );

        assign copy_load = request_seen != ack;

        // the port answers every round, in its reset too, so the copy follows the shadow
        // while the port is held
        always_ff @(posedge port_clk[n])
            ack <= request_seen;

        // a copy taken while the ring is in reset can be from before that reset, so only a
        // load seen with the ring running makes the copy current
        sync_cell u_ring_run_sync (
            .clk   (port_clk[n]),
            .rst_n (1'b1),
            .d     (ring_retimed_n),
            .q     (ring_run_seen)
        );

        always_ff @(posedge port_clk[n]) begin
            if (!ring_run_seen)
                copy_current <= 1'b0;
            else if (copy_load)
                copy_current <= 1'b1;
        end

        // the copy counts as loaded at the first edge out of the port reset when it is
        // current, and otherwise from its next load
        always_ff @(posedge port_clk[n]) begin
            if (!link_rst_n[n])
                loaded <= 1'b0;
            else if (copy_load || copy_current)
                loaded <= 1'b1;
        end

        always_ff @(posedge port_clk[n]) begin
            if (copy_load)
                copy <= hold;
        end

        assign config_loaded[n] = loaded;
        assign port_enable[n] = copy[0];
        assign lane_map[3 * n +: 3] = copy[3:1];
    end

    // snapshot, core side
    sync_cell u_snapshot_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snapshot_request),
        .q     (snapshot_request_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            snapshot_ack <= 1'b0;
        else
            snapshot_ack <= snapshot_request_seen;
    end

    assign snapshot_take = snapshot_request_seen && !snapshot_ack;

    clock_gate u_snapshot_gate (
        .clk     (clk),
        .enable  (snapshot_take),
        .scan_en (scan_en),
        .gclk    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk)
        snapshot <= counters;

    // snapshot, ring side
    // the request stays up until the acknowledgement is back. A core reset withdraws
    // the acknowledgement and clears its synchronizer too, so that a 1 already sampled
    // is dropped; the request stays open and the core answers again after its reset
    reset_sync u_snapshot_ack_reset (
        .clk       (cfg_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (snapshot_ack_rst_n)
    );

    assign snapshot_ack_seen_rst_n = cfg_rst_n && snapshot_ack_rst_n;

    sync_cell u_snapshot_ack_sync (
        .clk   (cfg_clk),
        .rst_n (snapshot_ack_seen_rst_n),
        .d     (snapshot_ack),
        .q     (snapshot_ack_seen)
    );

    assign request_raise = (snapshot_wanted || cfg_update) && !snapshot_request && !snapshot_ack_seen;
    assign request_done = snapshot_request && snapshot_ack_seen;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n)
            snapshot_request <= 1'b0;
        else if (request_raise)
            snapshot_request <= 1'b1;
        else if (request_done)
            snapshot_request <= 1'b0;
    end

    // an update during an open request asks for one more round
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n)
            snapshot_wanted <= 1'b1;
        else
            snapshot_wanted <= (snapshot_wanted || cfg_update) && !request_raise;
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n)
            status <= 1'b0;
        else if (cfg_update)
            status <= 1'b0;
        else if (request_done && !snapshot_wanted)
            status <= 1'b1;
    end

    // the returning acknowledgement counts in the cycle it arrives, which keeps the
    // worst case at eight cfg_clk cycles after an update
    assign status_now = status || (request_done && !snapshot_wanted);

endmodule
