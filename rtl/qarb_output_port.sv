// Output port

module qarb_output_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         hold,

    input  logic         in_valid,
    input  logic [255:0] in_data,
    input  logic [4:0]   in_queue,
    input  logic [1:0]   in_kind,
    input  logic         in_boundary,
    input  logic         in_last,
    input  logic [15:0]  in_token,
    output logic         in_ready,
    output logic         skid_empty,
    output logic [1:0]   occupancy,

    input  logic         port_ready,
    output logic         port_valid,
    output logic [255:0] port_data,
    output logic [4:0]   port_queue,
    output logic [1:0]   port_kind,
    output logic         port_boundary,
    output logic         port_last,
    output logic [15:0]  port_token
);

    localparam int SIDEBAND_BITS = 25;
    localparam int BEAT_BITS = 256 + SIDEBAND_BITS;

    logic [BEAT_BITS-1:0]     incoming;
    logic [BEAT_BITS-1:0]     skid [2];
    logic                     write_pointer;
    logic                     read_pointer;
    logic [1:0]               skid_count;
    logic                     out_valid;
    logic [255:0]             out_data;
    logic [SIDEBAND_BITS-1:0] out_sideband;

    logic                     transfer;
    logic                     out_free;
    logic                     take;
    logic                     from_skid;
    logic                     load_out;
    logic                     push;
    logic                     pop;
    logic [BEAT_BITS-1:0]     next_beat;

    assign incoming = {in_token, in_last, in_boundary, in_kind, in_queue, in_data};

    // Ready pin side
    // The pin reaches only the output register's enable and the skid buffer's read side, so that a beat leaves on
    // the ready of its own cycle. Everything behind sees ready through the registered skid count.
    // Hold stops only the pins. Beats still move in behind them, so the arbiter's room check stays exact.
    assign transfer = out_valid & port_ready & ~hold;
    assign out_free = ~out_valid | transfer;

    // Upstream side
    // The final stage moves only while the skid buffer has room at the start of the cycle. Two entries are needed
    // because the stages behind cannot stop in the cycle that ready falls: one entry takes the beat that the final
    // stage sends then, and the other the beat that the group stage must pass on in the next cycle.
    assign in_ready = ~skid_count[1];
    assign take = in_valid & in_ready;
    assign from_skid = skid_count != 2'd0;
    assign load_out = out_free & (from_skid | take);
    assign pop = out_free & from_skid;
    assign push = take & ~(out_free & ~from_skid);
    assign next_beat = from_skid ? skid[read_pointer] : incoming;

    // Write the skid buffer
    // Every accepted beat is written at the write pointer, which only moves when the beat stays there.
    always_ff @(posedge clk) begin
        if (take) begin
            skid[write_pointer] <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
        end
    end

    // Load the output register
    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_sideband <= '0;
        end else if (out_free) begin
            out_valid <= from_skid | take;
            if (load_out) begin
                out_sideband <= next_beat[BEAT_BITS-1:256];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_out) begin
            out_data <= next_beat[255:0];
        end
    end

    // Drive pins
    assign port_valid = out_valid & ~hold;
    assign port_data = out_data;
    assign {port_token, port_last, port_boundary, port_kind, port_queue} = out_sideband;

    // Report fill
    assign skid_empty = ~from_skid;
    assign occupancy = skid_count + {1'b0, out_valid};

    // Check skid invariants
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (skid_count != 2'd3);
            assert (!from_skid || out_valid);
        end
    end

endmodule
