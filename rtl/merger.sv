module merger (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [4:0]   src_valid,
    input  logic [159:0] src_data,
    output logic [4:0]   src_pop,
    output logic         out_valid,
    output logic [35:0]  out_data,
    input  logic         out_credit
);

    // the serializer's input buffer
    localparam logic [3:0] CREDITS = 4'd10;

    // odd parity of each source number, folded into the word parity, so that a cycle
    // without a grant keeps bit 35 at 0
    localparam logic [4:0] SOURCE_PARITY = 5'b01001;

    logic        credit_return;
    logic [3:0]  credit_count;
    logic [3:0]  credit_next;
    logic        credit_available;
    logic [4:0]  last_grant;
    logic [4:0]  grant;
    logic        granted;
    logic [4:0]  data_parity;
    logic [31:0] event_word;
    logic [2:0]  source;
    logic        word_parity;

    assign credit_available = credit_count != 4'd0;

    // round robin from the source after the last grant, skipping empty sources
    always_comb begin
        logic ahead;
        grant = '0;
        for (int last = 0; last < 5; last++) begin
            ahead = 1'b0;
            for (int step = 1; step <= 5; step++) begin
                grant[(last + step) % 5] = grant[(last + step) % 5] | (last_grant[last] & src_valid[(last + step) % 5] & !ahead);
                ahead = ahead | src_valid[(last + step) % 5];
            end
        end
        grant = grant & {5{credit_available}};
    end

    assign granted = |grant;
    assign src_pop = grant;

    // output word
    always_comb begin
        event_word = '0;
        for (int index = 0; index < 5; index++) begin
            data_parity[index] = ^src_data[32 * index +: 32] ^ SOURCE_PARITY[index];
            event_word = event_word | ({32{grant[index]}} & src_data[32 * index +: 32]);
        end
    end

    assign source = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};
    assign word_parity = |(grant & data_parity);

    always_ff @(posedge clk) begin
        out_data <= {word_parity, source, event_word};
    end

    // credits, each returned from a register at the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_return <= 1'b0;
        else
            credit_return <= out_credit;
    end

    always_comb begin
        credit_next = credit_count;
        if (credit_return && !granted && credit_count != CREDITS)
            credit_next = credit_count + 4'd1;
        if (!credit_return && granted)
            credit_next = credit_count - 4'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_count <= CREDITS;
            last_grant <= 5'b10000;
            out_valid <= 1'b0;
        end else begin
            credit_count <= credit_next;
            if (granted)
                last_grant <= grant;
            out_valid <= granted;
            assert (credit_count <= CREDITS);
            assert ((grant & ~src_valid) == 5'd0);
            assert ((grant & (grant - 5'd1)) == 5'd0);
        end
    end

endmodule
