// Hardware queue
module qarb_queue #(
    parameter int QUEUE = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         ring_write_valid,
    input  logic [4:0]   ring_write_queue,
    input  logic [63:0]  ring_write_data,
    input  logic         ring_rollback_valid,
    input  logic [4:0]   ring_rollback_queue,
    input  logic [7:0]   ring_rollback_position,
    input  logic         doorbell_valid,
    input  logic [4:0]   doorbell_queue,
    input  logic [7:0]   doorbell_position,
    input  logic         rebase_valid,

    input  logic         grant,
    output logic         head_eligible,
    output logic         head_boundary,
    output logic [1:0]   head_kind,
    output logic [5:0]   head_slot,
    output logic [255:0] beat_data,

    output logic [7:0]   write_position,
    output logic [7:0]   doorbell_pointer,
    output logic [7:0]   read_position,
    output logic [3:0]   head_count
);

    localparam logic [4:0] QUEUE_NUMBER = 5'(QUEUE);
    localparam int ENTRIES = 8;

    // Advance a ring position by up to eight rows
    function automatic logic [7:0] position_add(input logic [7:0] position, input logic [3:0] rows);
        logic [7:0] row;
        row = {1'b0, position[6:0]} + {4'd0, rows};
        if (row >= 8'd120) begin
            return {~position[7], 7'(row - 8'd120)};
        end
        return {position[7], row[6:0]};
    endfunction

    // Count the rows from one position up to another
    function automatic logic [7:0] position_distance(input logic [7:0] upper, input logic [7:0] lower);
        logic [8:0] rows;
        rows = {2'd0, upper[6:0]} - {2'd0, lower[6:0]};
        if (upper[7] != lower[7]) begin
            rows = rows + 9'd120;
        end
        else if (rows[8]) begin
            rows = rows + 9'd240;
        end
        return rows[7:0];
    endfunction

    // Payload words of a ring header
    function automatic logic [1:0] word_length(input logic [2:0] kind, input logic [1:0] length);
        return (kind == 3'd0) ? length : 2'd0;
    endfunction

    // Head kind of a ring header
    function automatic logic [1:0] word_kind(input logic [2:0] kind);
        if (kind == 3'd2) begin
            return 2'd1;
        end
        if (kind == 3'd5) begin
            return 2'd2;
        end
        return 2'd0;
    endfunction

    logic         gated_clk;
    logic         active;

    logic [63:0]  entry [ENTRIES];
    logic [2:0]   head_index;
    logic [3:0]   filled;
    logic [7:0]   head_position;
    logic [1:0]   head_length;
    logic         read_issued;
    logic         read_returned;
    logic [63:0]  read_data;
    logic [63:0]  bank_data;
    logic [2:0]   sent_index;
    logic [1:0]   sent_length;

    logic         write_hit;
    logic         rollback_hit;
    logic         doorbell_hit;
    logic [3:0]   allocated;
    logic         ring_empty;
    logic         refill_possible;
    logic         issue;
    logic         bypass;

    logic [7:0]   rollback_offset;
    logic         truncate;
    logic [3:0]   keep;
    logic         returned_kept;
    logic         issued_kept;
    logic [3:0]   filled_kept;
    logic         fill_write;
    logic         fill_valid;
    logic [63:0]  fill_word;
    logic [2:0]   fill_index;
    logic [3:0]   available;

    logic [7:0]   doorbell_next;
    logic [7:0]   covered;
    logic [11:0]  first_header;
    logic [1:0]   first_length;
    logic         first_eligible;
    logic [2:0]   second_index;
    logic [11:0]  second_header;
    logic [1:0]   second_length;
    logic [3:0]   second_end;
    logic         second_eligible;
    logic [3:0]   popped;

    // Decode the bus
    assign write_hit = ring_write_valid && ring_write_queue == QUEUE_NUMBER;
    assign rollback_hit = ring_rollback_valid && ring_rollback_queue == QUEUE_NUMBER;
    assign doorbell_hit = doorbell_valid && doorbell_queue == QUEUE_NUMBER;

    // Plan the refill
    // Entries are taken at the read and filled two cycles later in the same order, so filled words always form a run from the head.
    assign allocated = filled + {3'd0, read_issued} + {3'd0, read_returned};
    assign ring_empty = read_position == write_position;
    assign refill_possible = !ring_empty && allocated < 4'(ENTRIES);
    assign issue = refill_possible && !rollback_hit && !reset;
    assign bypass = write_hit && ring_empty && !read_issued && !read_returned && filled < 4'(ENTRIES);

    // Roll back past the start of a discarded packet
    // Entries and reads in flight are in position order from the head, so the ones at or past the start are the last ones taken.
    assign rollback_offset = position_distance(ring_rollback_position, head_position);
    assign truncate = rollback_hit && rollback_offset < {4'd0, allocated};
    assign keep = rollback_offset[3:0];
    assign returned_kept = read_returned && !(truncate && keep <= filled);
    assign issued_kept = read_issued && !(truncate && keep <= filled + {3'd0, read_returned});
    assign filled_kept = (truncate && keep < filled) ? keep : filled;

    // Fill one entry
    // A refill cancelled by a rollback is still written, past the new tail where nothing counts it, to keep the rollback compare out of the entries' enables.
    assign fill_write = read_returned || bypass;
    assign fill_valid = returned_kept || bypass;
    assign fill_word = read_returned ? read_data : ring_write_data;
    assign fill_index = head_index + filled[2:0];
    assign available = filled_kept + {3'd0, fill_valid};

    // Look ahead at the head packet and the one after it
    // Both are judged as they will stand next cycle, so that the grant only has to choose between them.
    assign doorbell_next = rebase_valid ? write_position : (doorbell_hit ? doorbell_position : doorbell_pointer);
    assign covered = position_distance(doorbell_next, head_position);

    // Keep the fields that the loop needs: slot, boundary, length and type
    assign first_header = (filled == 4'd0) ? {fill_word[21:16], fill_word[10:5]}
                                           : {entry[head_index][21:16], entry[head_index][10:5]};
    assign first_length = word_length(first_header[2:0], first_header[4:3]);
    assign first_eligible = available != 4'd0 && available > {2'd0, first_length} && covered > {6'd0, first_length};

    assign second_index = head_index + {1'b0, head_length} + 3'd1;
    assign second_header = (filled == popped) ? {fill_word[21:16], fill_word[10:5]}
                                              : {entry[second_index][21:16], entry[second_index][10:5]};
    assign second_length = word_length(second_header[2:0], second_header[4:3]);
    assign second_end = {2'd0, head_length} + {2'd0, second_length} + 4'd1;
    assign second_eligible = available > popped && available > second_end && covered > {4'd0, second_end};

    assign popped = {2'd0, head_length} + 4'd1;

    // Open the gate while anything can change
    // A grant only comes with head_eligible high, so the late grant is kept out of the enable.
    // A refill that has become possible keeps the gate open too. A packet's last word can be written after the head
    // buffer has drained, and the read that it allows only starts in the next cycle, when no other term may hold.
    assign active = reset || write_hit || rollback_hit || doorbell_hit || rebase_valid
                    || head_eligible || refill_possible || read_issued || read_returned;

    qarb_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // State bank
    qarb_state_bank u_state_bank (
        .clk           (gated_clk),
        .write_enable  (write_hit && !reset),
        .write_address (write_position[6:0]),
        .write_data    (ring_write_data),
        .read_enable   (issue),
        .read_address  (read_position[6:0]),
        .read_data     (bank_data)
    );

    // Register the read data beside the macro
    always_ff @(posedge gated_clk) begin
        if (read_issued) begin
            read_data <= bank_data;
        end
    end

    // Ring pointers
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            write_position <= 8'd0;
            read_position <= 8'd0;
            doorbell_pointer <= 8'd0;
        end
        else begin
            if (rollback_hit) begin
                write_position <= ring_rollback_position;
            end
            else if (write_hit) begin
                write_position <= position_add(write_position, 4'd1);
            end

            if (truncate) begin
                read_position <= ring_rollback_position;
            end
            else if (issue || bypass) begin
                read_position <= position_add(read_position, 4'd1);
            end

            doorbell_pointer <= doorbell_next;
        end
    end

    // Refill pipeline
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            read_issued <= 1'b0;
            read_returned <= 1'b0;
        end
        else begin
            read_issued <= issue;
            read_returned <= issued_kept;
        end
    end

    // Head buffer entries
    always_ff @(posedge gated_clk) begin
        if (fill_write) begin
            entry[fill_index] <= fill_word;
        end
    end

    // Head pointer
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            head_index <= 3'd0;
            head_position <= 8'd0;
            filled <= 4'd0;
        end
        else if (grant) begin
            head_index <= head_index + popped[2:0];
            head_position <= position_add(head_position, popped);
            filled <= available - popped;
        end
        else begin
            filled <= available;
        end
    end

    // Loop outputs
    // The fields read as zero while the head packet is not eligible.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            head_eligible <= 1'b0;
            head_boundary <= 1'b0;
            head_kind <= 2'd0;
            head_slot <= 6'd0;
            head_length <= 2'd0;
        end
        else if (grant) begin
            head_eligible <= second_eligible;
            head_boundary <= second_eligible && second_header[5];
            head_kind <= second_eligible ? word_kind(second_header[2:0]) : 2'd0;
            head_slot <= second_eligible ? second_header[11:6] : 6'd0;
            head_length <= second_eligible ? second_length : 2'd0;
        end
        else begin
            head_eligible <= first_eligible;
            head_boundary <= first_eligible && first_header[5];
            head_kind <= first_eligible ? word_kind(first_header[2:0]) : 2'd0;
            head_slot <= first_eligible ? first_header[11:6] : 6'd0;
            head_length <= first_eligible ? first_length : 2'd0;
        end
    end

    // Remember the packet being sent
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            sent_index <= 3'd0;
            sent_length <= 2'd0;
        end
        else if (grant) begin
            sent_index <= head_index;
            sent_length <= head_length;
        end
    end

    // Beat for the group stage
    for (genvar w = 0; w < 4; w++) begin : g_beat_word
        assign beat_data[64*w +: 64] = (w <= int'(sent_length)) ? entry[sent_index + 3'(w)] : 64'd0;
    end

    assign head_count = filled;

    // Check the scheduler
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!grant || head_eligible);
        end
    end

endmodule
