module prefetch_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        rd_space,
    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic        out_pop
);

    // the head register is one of the six entries, the other five form a ring behind it
    logic [2:0]  count;
    logic [4:0]  read_slot;
    logic [4:0]  write_slot;
    logic [31:0] slot_masked [5];
    logic [4:0]  slot_load;
    logic [4:0]  slot_clock;
    logic [31:0] ring_head;
    logic        ring_empty;
    logic        head_load;
    logic        head_from_ring;
    logic        head_from_input;
    logic        ring_write;
    logic        head_enable;
    logic        head_clock;

    assign ring_empty = count <= 3'd1;
    assign head_load = !out_valid || out_pop;
    assign head_from_ring = head_load && !ring_empty;
    assign head_from_input = head_load && ring_empty && in_valid;
    assign ring_write = in_valid && !head_from_input;
    assign head_enable = head_from_ring || head_from_input;
    assign slot_load = {5{ring_write}} & write_slot;

    always_comb begin
        ring_head = '0;
        for (int slot = 0; slot < 5; slot++) begin
            ring_head = ring_head | slot_masked[slot];
        end
    end

    // occupancy and ring pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            rd_space <= 1'b0;
            out_valid <= 1'b0;
            read_slot <= 5'b00001;
            write_slot <= 5'b00001;
        end else begin
            count <= count + {2'b00, in_valid} - {2'b00, out_pop};
            // every pop hands one entry back to the read scheduler in the next cycle
            rd_space <= out_pop;
            out_valid <= head_enable || (out_valid && !out_pop);
            if (head_from_ring)
                read_slot <= {read_slot[3:0], read_slot[4]};
            if (ring_write)
                write_slot <= {write_slot[3:0], write_slot[4]};
            assert (!(in_valid && !out_pop && count == 3'd6));
            assert (!(out_pop && !out_valid));
        end
    end

    // entries
    for (genvar slot = 0; slot < 5; slot++) begin : g_slot
        logic [31:0] entry;

        clock_gate u_gate (
            .clk     (clk),
            .enable  (slot_load[slot]),
            .scan_en (scan_en),
            .gclk    (slot_clock[slot])
        );

        always_ff @(posedge slot_clock[slot]) begin
            entry <= in_data;
        end

        assign slot_masked[slot] = {32{read_slot[slot]}} & entry;
    end

    clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_enable),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    always_ff @(posedge head_clock) begin
        out_data <= ring_empty ? in_data : ring_head;
    end

endmodule
