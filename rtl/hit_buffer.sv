module hit_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hit_valid,
    input  logic [31:0] hit_data,
    output logic        hit_ready,
    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic        out_pop
);

    // the head register faces the merger and the spare entry catches the word that arrives while it waits
    logic        spare_valid;
    logic [31:0] spare_data;
    logic        accept;
    logic        head_load;
    logic        head_from_spare;
    logic        head_from_bus;
    logic        spare_write;
    logic        out_valid_next;
    logic        spare_valid_next;

    assign accept = hit_valid && hit_ready;
    assign head_load = !out_valid || out_pop;
    assign head_from_spare = head_load && spare_valid;
    assign head_from_bus = head_load && !spare_valid && accept;
    assign spare_write = accept && !head_from_bus;
    assign out_valid_next = head_from_spare || head_from_bus || (out_valid && !out_pop);
    assign spare_valid_next = spare_write || (spare_valid && !head_from_spare);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            hit_ready <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            spare_valid <= spare_valid_next;
            hit_ready <= !(out_valid_next && spare_valid_next);
            assert (!(spare_write && spare_valid));
            assert (!(out_pop && !out_valid));
        end
    end

    // the data registers load without waiting for the late hit_valid, and the valid flags say what they hold
    always_ff @(posedge clk) begin
        if (head_load)
            out_data <= spare_valid ? spare_data : hit_data;
        if (!spare_valid)
            spare_data <= hit_data;
    end

endmodule
