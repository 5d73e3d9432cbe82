module event_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        wr_valid,
    input  logic [31:0] wr_data,
    output logic        wr_ready,
    output logic [15:0] overflow_count,
    input  logic        rd_space,
    output logic        rd_valid,
    output logic [31:0] rd_data
);

    // prefetch queue entries, one read credit each
    localparam logic [2:0] QUEUE_ENTRIES = 3'd6;

    // pointers carry a wrap bit above the 1,024-word index, and bit 0 is the bank
    logic [10:0] write_pointer;
    logic [10:0] written_pointer;
    logic [10:0] read_pointer;
    logic        write_waiting;
    logic [2:0]  read_credit;

    logic        fifo_full;
    logic        word_readable;
    logic        accept;
    logic        store;
    logic        read_issue;
    logic        write_conflict;
    logic        write_issue;
    logic [1:0]  read_here;
    logic [1:0]  write_here;
    logic [1:0]  data_load;

    logic [1:0]  request_enable;
    logic [1:0]  request_read;
    logic [1:0]  request_write;
    logic [8:0]  request_address [2];
    logic [31:0] request_data0;
    logic [31:0] request_data1;
    logic        data_clock0;
    logic        data_clock1;

    logic [31:0] bank_dout [2];
    logic [31:0] bank_data0;
    logic [31:0] bank_data1;
    logic        read_clock0;
    logic        read_clock1;
    logic [1:0]  read_at_pins;
    logic [1:0]  read_in_register;
    logic [2:0]  read_age;

    // bank scheduler
    assign fifo_full = (write_pointer[9:0] == read_pointer[9:0]) && (write_pointer[10] != read_pointer[10]);
    assign word_readable = written_pointer != read_pointer;
    assign wr_ready = !write_waiting;
    assign accept = wr_valid && !write_waiting;
    assign store = accept && !fifo_full;
    assign read_issue = (read_credit != 3'd0) && word_readable;
    assign write_conflict = read_issue && (read_pointer[0] == write_pointer[0]);
    assign write_issue = write_waiting || (store && !write_conflict);

    assign read_here = {read_issue && read_pointer[0], read_issue && !read_pointer[0]};
    assign write_here = {write_issue && write_pointer[0], write_issue && !write_pointer[0]};
    assign data_load = {store && write_pointer[0], store && !write_pointer[0]};

    // pointers, write wait and queue credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            written_pointer <= '0;
            read_pointer <= '0;
            write_waiting <= 1'b0;
            read_credit <= QUEUE_ENTRIES;
            overflow_count <= '0;
        end else begin
            if (write_issue)
                write_pointer <= write_pointer + 11'd1;
            // the macro takes a write one cycle after its request, and only then may the word be read
            written_pointer <= write_pointer;
            if (read_issue)
                read_pointer <= read_pointer + 11'd1;
            write_waiting <= store && write_conflict;
            // one credit per free queue entry, taken by a read and returned the cycle after its word leaves
            read_credit <= read_credit - {2'b00, read_issue} + {2'b00, rd_space};
            if (accept && fifo_full && overflow_count != 16'hffff)
                overflow_count <= overflow_count + 16'd1;
        end
    end

    // request registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_enable <= '0;
            request_read <= '0;
            request_write <= '0;
        end else begin
            request_enable <= read_here | write_here;
            request_read <= read_here;
            request_write <= write_here;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            request_address[bank] <= read_here[bank] ? read_pointer[9:1] : write_pointer[9:1];
        end
    end

    // write data, loaded once per word and held through a write wait
    clock_gate u_data_gate0 (
        .clk     (clk),
        .enable  (data_load[0]),
        .scan_en (scan_en),
        .gclk    (data_clock0)
    );

    clock_gate u_data_gate1 (
        .clk     (clk),
        .enable  (data_load[1]),
        .scan_en (scan_en),
        .gclk    (data_clock1)
    );

    always_ff @(posedge data_clock0) begin
        request_data0 <= wr_data;
    end

    always_ff @(posedge data_clock1) begin
        request_data1 <= wr_data;
    end

    // banks
    sram_512x32 u_bank0 (
        .clk  (clk),
        .men  (request_enable[0]),
        .wen  (request_write[0]),
        .ren  (request_read[0]),
        .addr (request_address[0]),
        .din  (request_data0),
        .dout (bank_dout[0])
    );

    sram_512x32 u_bank1 (
        .clk  (clk),
        .men  (request_enable[1]),
        .wen  (request_write[1]),
        .ren  (request_read[1]),
        .addr (request_address[1]),
        .din  (request_data1),
        .dout (bank_dout[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_at_pins <= '0;
            read_in_register <= '0;
        end else begin
            read_at_pins <= request_read;
            read_in_register <= read_at_pins;
        end
    end

    // the data registers sit at the macro outputs because the slow-corner access leaves no room for logic
    // they are clocked only in the cycle after a read of their bank, and A_DOUT is never sampled otherwise
    clock_gate u_read_gate0 (
        .clk     (clk),
        .enable  (read_at_pins[0]),
        .scan_en (scan_en),
        .gclk    (read_clock0)
    );

    clock_gate u_read_gate1 (
        .clk     (clk),
        .enable  (read_at_pins[1]),
        .scan_en (scan_en),
        .gclk    (read_clock1)
    );

    always_ff @(posedge read_clock0) begin
        bank_data0 <= bank_dout[0];
    end

    always_ff @(posedge read_clock1) begin
        bank_data1 <= bank_dout[1];
    end

    // bank mux, written into the prefetch queue at the end of the cycle
    assign rd_valid = |read_in_register;
    assign rd_data = read_in_register[1] ? bank_data1 : bank_data0;

    // checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_age <= '0;
        end else begin
            read_age <= {read_age[1:0], read_issue};
            assert (rd_valid == read_age[2]);
            assert (read_credit <= QUEUE_ENTRIES);
            assert (!(read_here[0] && write_here[0]));
            assert (!(read_here[1] && write_here[1]));
        end
    end

endmodule
