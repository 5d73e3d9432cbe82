module link_deserializer (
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

    logic        spare_frames;
    logic        spare_framed;
    logic        frame;
    logic [11:0] pair_lanes;
    logic [11:0] slot [4];
    logic [3:0]  slot_load;
    logic [1:0]  position;
    logic [1:0]  word_position;
    logic [1:0]  next_position;

    // frame is read in the even beat only, so beat_pair[6] is not used. Map 5 takes it
    // from the spare lane's even beat, and only once loaded, because the copy has no reset
    assign spare_frames = config_loaded && lane_map == 3'd5;
    assign frame = spare_frames ? beat_pair[12] : beat_pair[13];

    // a word begun under one frame source is dropped, uncounted, in the first cycle that
    // reads the other: that cycle's pair is taken as if no word were in progress
    assign word_position = spare_frames != spare_framed ? 2'd0 : position;

    // lane l of a pair at [2l +: 2], even beat below odd beat
    for (genvar l = 0; l < 6; l++) begin : g_pair_lane
        assign pair_lanes[2 * l] = beat_pair[7 + l];
        assign pair_lanes[2 * l + 1] = beat_pair[l];
    end

    // each pair slot loads once per word, so the elastic buffer's write data holds
    // still between words. Slots of an aborted word keep stale pairs, and only its
    // word_error entry carries them
    assign slot_load[0] = frame;

    for (genvar k = 1; k < 4; k++) begin : g_slot_load
        assign slot_load[k] = !frame && word_position == 2'(k);
    end

    always_ff @(posedge port_clk) begin
        for (int k = 0; k < 4; k++) begin
            if (slot_load[k])
                slot[k] <= pair_lanes;
        end
    end

    for (genvar l = 0; l < 6; l++) begin : g_word_lane
        for (genvar k = 0; k < 4; k++) begin : g_pair
            assign word_lanes[8 * l + 2 * k] = slot[k][2 * l];
            assign word_lanes[8 * l + 2 * k + 1] = slot[k][2 * l + 1];
        end
    end

    // position counts the pairs of the word in progress, 0 while waiting
    always_comb begin
        if (frame)
            next_position = 2'd1;
        else if (word_position == 2'd0)
            next_position = 2'd0;
        else
            next_position = word_position + 2'd1;
    end

    // accept is sampled in the cycle after the last pair was captured, which is the
    // enable and load state in force at that capture
    always_ff @(posedge port_clk) begin
        if (!link_rst_n) begin
            position <= 2'd0;
            spare_framed <= 1'b0;
            word_done <= 1'b0;
            word_error <= 1'b0;
        end else begin
            position <= next_position;
            spare_framed <= spare_frames;
            word_done <= accept && !frame && word_position == 2'd3;
            word_error <= accept && frame && word_position != 2'd0;
        end
    end

endmodule
