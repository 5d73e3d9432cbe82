module deserializer_miter (
    input  logic        port_clk,
    input  logic        link_rst_n,
    input  logic        accept,
    input  logic        config_loaded,
    input  logic [2:0]  lane_map,
    input  logic [13:0] beat_pair
);

    logic [47:0] reference_lanes;
    logic        reference_done;
    logic        reference_error;
    logic [40:0] reference_entry;
    logic        reference_write;
    logic [47:0] slot_lanes;
    logic        slot_done;
    logic        slot_error;
    logic [40:0] slot_entry;
    logic        slot_write;
    logic        started = 1'b0;
    logic [3:0]  source_history;

    // release 1.2
    link_deserializer_r12 u_reference (
        .port_clk      (port_clk),
        .link_rst_n    (link_rst_n),
        .accept        (accept),
        .config_loaded (config_loaded),
        .lane_map      (lane_map),
        .beat_pair     (beat_pair),
        .word_lanes    (reference_lanes),
        .word_done     (reference_done),
        .word_error    (reference_error)
    );

    lane_remap u_reference_remap (
        .port_clk   (port_clk),
        .word_lanes (reference_lanes),
        .word_error (reference_error),
        .lane_map   (lane_map),
        .entry      (reference_entry)
    );

    // pair slots
    link_deserializer u_slots (
        .port_clk      (port_clk),
        .link_rst_n    (link_rst_n),
        .accept        (accept),
        .config_loaded (config_loaded),
        .lane_map      (lane_map),
        .beat_pair     (beat_pair),
        .word_lanes    (slot_lanes),
        .word_done     (slot_done),
        .word_error    (slot_error)
    );

    lane_remap u_slots_remap (
        .port_clk   (port_clk),
        .word_lanes (slot_lanes),
        .word_error (slot_error),
        .lane_map   (lane_map),
        .entry      (slot_entry)
    );

    // history, the slots and the map copies have no reset and start at any value.
    // Only the first cycle is constrained, to a port reset
    always_ff @(posedge port_clk)
        started <= 1'b1;

    always_comb begin
        if (!started)
            assume (!link_rst_n);
    end

    // write side of the elastic buffer
    assign reference_write = reference_done || reference_error;
    assign slot_write = slot_done || slot_error;

    // frame source of the last four pairs, newest at the bottom
    always_ff @(posedge port_clk)
        source_history <= {source_history[2:0], config_loaded && lane_map == 3'd5};

    // a complete word was framed by one source in all four of its pairs
    always_comb begin
        if (started && slot_done)
            one_source: assert (source_history == 4'b0000 || source_history == 4'b1111);
    end

    always_comb begin
        if (started) begin
            write_equal: assert (slot_write == reference_write);
            error_equal: assert (slot_entry[40] == reference_entry[40]);
            if (slot_write && !slot_entry[40])
                data_equal: assert (slot_entry[39:0] == reference_entry[39:0]);
        end
    end

endmodule
