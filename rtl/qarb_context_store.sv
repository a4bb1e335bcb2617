// Context store

module qarb_context_store (
    input  logic              clk,
    input  logic              reset,

    input  logic              context_word_valid,
    output logic              context_word_ready,
    input  logic [63:0]       context_word,
    input  logic [6:0]        context_word_index,
    input  logic [4:0]        context_word_slot,
    input  logic              context_write_cancel,
    output logic              context_write_done,

    input  logic [1:0]        load_start,
    input  logic [1:0][4:0]   load_slot,

    input  logic [1:0]        chain_advance,
    input  logic [1:0]        final_ready,
    input  logic [1:0]        port_skid_empty,
    output logic [1:0]        chain_valid,
    output logic [1:0][255:0] chain_data
);

    localparam int BANKS = 8;

    logic [63:0]  assembly [16];
    logic         assembly_full;
    logic [2:0]   write_row;
    logic [4:0]   write_slot;
    logic         word_accept;
    logic         write_now;

    logic [1:0]      read_want;
    logic [1:0]      read_start;
    logic [1:0][2:0] read_rank;
    logic [1:0]      read_grant;
    logic [1:0][7:0] read_address;
    logic            read_valid;
    logic            read_port;

    logic         bank_enable;
    logic [7:0]   bank_address;
    logic [127:0] read_data [BANKS];

    // Assemble sixteen words
    // Payload word k of a group of sixteen goes to bank k/2, half k%2.
    assign context_word_ready = ~assembly_full;
    assign word_accept = context_word_valid & ~assembly_full;

    always_ff @(posedge clk) begin
        if (word_accept) begin
            assembly[context_word_index[3:0]] <= context_word;
        end
    end

    always_ff @(posedge clk) begin
        if (word_accept && context_word_index[3:0] == 4'd15) begin
            write_row <= context_word_index[6:4];
            write_slot <= context_word_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            assembly_full <= 1'b0;
        end else if (context_write_cancel) begin
            assembly_full <= 1'b0;
        end else if (word_accept && context_word_index[3:0] == 4'd15) begin
            assembly_full <= 1'b1;
        end else if (write_now) begin
            assembly_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            context_write_done <= 1'b0;
        end else begin
            context_write_done <= write_now & write_row == 3'd7;
        end
    end

    // Read requests and shift chains
    for (genvar p = 0; p < 2; p++) begin : g_port
        logic         active;
        logic [4:0]   slot;
        logic [2:0]   row;
        logic [2:0]   count;
        logic         in_flight;
        logic         landing;
        logic [2:0]   left;
        logic         certain;
        logic         likely;
        logic [255:0] stage [4];

        // Land a read only in a chain that empties at this edge
        // Otherwise the data is dropped and the same row is read again.
        assign in_flight = read_valid & read_port == p[0];
        assign landing = in_flight & (count == 3'd0 | (count == 3'd1 & chain_advance[p]));

        // Judge whether a read now will land
        // A read lands if the chain keeps moving next cycle, which an empty skid buffer ensures. While the skid
        // buffer holds a beat but is not full, the read is still made and only loses to reads that are sure.
        assign left = count - {2'd0, chain_advance[p]};
        assign certain = left == 3'd0 | (left == 3'd1 & port_skid_empty[p]);
        assign likely = left == 3'd1 & final_ready[p];
        assign read_want[p] = (load_start[p] | active) & ~landing & (certain | likely);
        assign read_start[p] = load_start[p] | (active & row == 3'd0);

        // Rank the request
        // A continuing read that is due now goes first, because a delay shows on a port whose skid buffer is empty.
        // A late read follows, as its port already lost a cycle. A start only adds to a switch, and a read that the
        // skid buffer can cover comes last.
        always_comb begin
            if (~read_start[p] & certain & left == 3'd1) begin
                read_rank[p] = 3'd4;
            end else if (~read_start[p] & left == 3'd0) begin
                read_rank[p] = 3'd3;
            end else if (read_start[p] & certain) begin
                read_rank[p] = 3'd2;
            end else if (~read_start[p]) begin
                read_rank[p] = 3'd1;
            end else begin
                read_rank[p] = 3'd0;
            end
        end

        assign read_address[p] = load_start[p] ? {load_slot[p], 3'd0} : {slot, row};

        // Track rows of the load
        always_ff @(posedge clk) begin
            if (reset) begin
                active <= 1'b0;
            end else if (load_start[p]) begin
                active <= 1'b1;
            end else if (landing && row == 3'd7) begin
                active <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (load_start[p]) begin
                slot <= load_slot[p];
                row <= 3'd0;
            end else if (landing) begin
                row <= row + 3'd1;
            end
        end

        // Load or shift the chain
        // Each stage is the read register of its bank pair, and stage 0 sits at the east end.
        always_ff @(posedge clk) begin
            if (reset) begin
                count <= 3'd0;
            end else if (landing) begin
                count <= 3'd4;
            end else if (chain_advance[p]) begin
                count <= count - 3'd1;
            end
        end

        for (genvar s = 0; s < 4; s++) begin : g_stage
            if (s < 3) begin : g_shift
                always_ff @(posedge clk) begin
                    if (landing) begin
                        stage[s] <= {read_data[2*s+1], read_data[2*s]};
                    end else if (chain_advance[p]) begin
                        stage[s] <= stage[s+1];
                    end
                end
            end else begin : g_tail
                always_ff @(posedge clk) begin
                    if (landing) begin
                        stage[s] <= {read_data[2*s+1], read_data[2*s]};
                    end
                end
            end
        end

        assign chain_valid[p] = count != 3'd0;
        assign chain_data[p] = stage[0];

        // Check the chain
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!chain_advance[p] || count != 3'd0);
                assert (!(load_start[p] && active));
            end
        end
    end

    // Share the banks
    // Graphics goes first between equal ranks. Wide writes take only the cycles that no port reads in.
    assign read_grant[0] = read_want[0] & ~(read_want[1] & read_rank[1] > read_rank[0]);
    assign read_grant[1] = read_want[1] & ~read_grant[0];
    assign write_now = assembly_full & ~|read_grant;
    assign bank_enable = |read_grant | write_now;
    assign bank_address = write_now ? {write_slot, write_row} : read_address[read_grant[1]];

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= |read_grant;
        end
    end

    always_ff @(posedge clk) begin
        read_port <= read_grant[1];
    end

    // Place the banks
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        qarb_context_bank u_context_bank (
            .clk        (clk),
            .enable     (bank_enable),
            .write      (write_now),
            .address    (bank_address),
            .write_data ({assembly[2*b+1], assembly[2*b]}),
            .read_data  (read_data[b])
        );
    end

endmodule
