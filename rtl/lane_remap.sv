module lane_remap (
    input  logic        port_clk,
    input  logic [47:0] word_lanes,
    input  logic        word_error,
    input  logic [2:0]  lane_map,
    output logic [40:0] entry
);

    logic [2:0] word_map;
    logic [7:0] spare;

    // the word is written one cycle after its last pair reaches the deserializer, so
    // the map delayed by one cycle is the one in force when that pair was captured
    always_ff @(posedge port_clk)
        word_map <= lane_map;

    assign spare = word_lanes[47:40];

    for (genvar l = 0; l < 4; l++) begin : g_data
        assign entry[8 * l +: 8] = word_map == 3'(l) ? spare : word_lanes[8 * l +: 8];
    end

    assign entry[39:32] = word_map == 3'd4 ? spare : word_lanes[39:32];
    assign entry[40] = word_error;

endmodule
