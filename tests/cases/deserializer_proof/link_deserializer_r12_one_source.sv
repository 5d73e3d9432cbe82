// release 1.2's link_deserializer, in which a word begun under one frame source is completed under the other
module link_deserializer_r12 (
    input  logic        port_clk,
    input  logic        link_rst_n,
    input  logic        accept,
    input  logic        config_loaded,
    input  logic [2:0]  lane_map,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [13:0] beat_pair,
    // verilator lint_on UNUSEDSIGNAL
    output logic [47:0] word_lanes,
    output logic        word_done,
    output logic        word_error
);

    logic        frame;
    logic [11:0] pair_lanes;
    logic [47:0] history;
    logic [1:0]  position;
    logic [1:0]  next_position;

    // frame is read in the even beat only, so beat_pair[6] is not used. Map 5 takes it
    // from the spare lane's even beat, and only once loaded, because the copy has no reset
    assign frame = config_loaded && lane_map == 3'd5 ? beat_pair[12] : beat_pair[13];

    // lane l of a pair at [2l +: 2], even beat below odd beat
    for (genvar l = 0; l < 6; l++) begin : g_pair_lane
        assign pair_lanes[2 * l] = beat_pair[7 + l];
        assign pair_lanes[2 * l + 1] = beat_pair[l];
    end

    // the last four pairs, oldest at the bottom
    always_ff @(posedge port_clk)
        history <= {pair_lanes, history[47:12]};

    for (genvar l = 0; l < 6; l++) begin : g_word_lane
        for (genvar k = 0; k < 4; k++) begin : g_pair
            assign word_lanes[8 * l + 2 * k] = history[12 * k + 2 * l];
            assign word_lanes[8 * l + 2 * k + 1] = history[12 * k + 2 * l + 1];
        end
    end

    // position counts the pairs of the word in progress, 0 while waiting
    always_comb begin
        if (frame)
            next_position = 2'd1;
        else if (position == 2'd0)
            next_position = 2'd0;
        else
            next_position = position + 2'd1;
    end

    // accept is sampled in the cycle after the last pair was captured, which is the
    // enable and load state in force at that capture
    always_ff @(posedge port_clk) begin
        if (!link_rst_n) begin
            position <= 2'd0;
            word_done <= 1'b0;
            word_error <= 1'b0;
        end else begin
            position <= next_position;
            word_done <= accept && !frame && position == 2'd3;
            word_error <= accept && frame && position != 2'd0;
        end
    end

endmodule
