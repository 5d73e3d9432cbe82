module link_capture (
    input  logic        port_clk,
    input  logic        port_frame,
    input  logic [5:0]  port_lane,
    output logic [13:0] beat_pair
);

    logic [6:0] even_beat;

    // even beats are launched on the rising edge, so they are sampled on the falling one
    always_ff @(negedge port_clk)
        even_beat <= {port_frame, port_lane};

    always_ff @(posedge port_clk)
        beat_pair <= {even_beat, port_frame, port_lane};

endmodule
