// Core and fabric reset sequencing
module qarb_reset_control (
    input  logic clk,
    input  logic core_reset_request,
    input  logic fifos_empty,
    input  logic flush_done,
    output logic core_reset,
    output logic core_hold,
    output logic core_clear,
    output logic fabric_down,

    input  logic fabric_clk,
    input  logic fabric_reset_request,
    output logic fabric_reset,
    output logic fabric_hold,
    output logic fabric_clear
);

    // Core side

    logic       pending;
    logic       stop;
    logic       stop_next;
    logic [2:0] count;
    logic       clear_request;
    logic       cleared;
    logic       release_core;
    logic       acknowledge_synced;
    logic       clear_acknowledge_synced;
    logic       down_synced;
    logic       flush_reported;

    // Fabric side

    logic       reset_hold;
    logic       done_seen_low;
    logic       blink;
    logic       stop_hold;
    logic       acknowledge;
    logic       clear_acknowledge;
    logic       release_fabric;
    logic       stop_synced;
    logic       clear_request_synced;
    logic       done_synced;
    logic       core_hold_synced;

    // Cross into the core domain
    qarb_sync u_acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    qarb_sync u_clear_acknowledge_sync (
        .clk      (clk),
        .data_in  (clear_acknowledge),
        .data_out (clear_acknowledge_synced)
    );

    qarb_sync u_fabric_down_sync (
        .clk      (clk),
        .data_in  (reset_hold),
        .data_out (down_synced)
    );

    // Cross into the fabric domain
    qarb_sync u_stop_sync (
        .clk      (fabric_clk),
        .data_in  (stop),
        .data_out (stop_synced)
    );

    qarb_sync u_clear_request_sync (
        .clk      (fabric_clk),
        .data_in  (clear_request),
        .data_out (clear_request_synced)
    );

    qarb_sync u_flush_done_sync (
        .clk      (fabric_clk),
        .data_in  (flush_reported),
        .data_out (done_synced)
    );

    qarb_sync u_core_hold_sync (
        .clk      (fabric_clk),
        .data_in  (core_hold),
        .data_out (core_hold_synced)
    );

    // Decide when the core may leave reset
    // A fabric that went down during this reset must first clear its write pointers with the core.
    assign release_core = core_reset && !core_reset_request && !pending && acknowledge_synced
                          && count == 3'd4 && fifos_empty && (cleared || !fabric_down);

    // Raise the stop request only once the last acknowledgement has fallen
    // A pending request waits here, so that a short reset is neither lost nor answered by a stale acknowledgement.
    always_comb begin
        if (release_core) begin
            stop_next = 1'b0;
        end
        else if ((core_reset_request || pending) && !acknowledge_synced) begin
            stop_next = 1'b1;
        end
        else begin
            stop_next = stop;
        end
    end

    always_ff @(posedge clk) begin
        stop <= stop_next;
    end

    always_ff @(posedge clk) begin
        if (core_reset_request) begin
            pending <= 1'b1;
        end
        else if (stop) begin
            pending <= 1'b0;
        end
    end

    // Reset the core logic once the writer has stopped
    // While both domains are down the writer's readies are already low, so the reset starts without the
    // handshake. That also gives the register a value through power-up, before any acknowledgement exists.
    always_ff @(posedge clk) begin
        if (release_core) begin
            core_reset <= 1'b0;
        end
        else if ((stop && acknowledge_synced) || (core_reset_request && fabric_down)) begin
            core_reset <= 1'b1;
        end
    end

    // Hold the ports from the request until one cycle after the reset
    always_ff @(posedge clk) begin
        core_hold <= core_reset_request || pending || stop_next || core_reset;
    end

    // Count four cycles of reset after the request has gone
    always_ff @(posedge clk) begin
        if (!core_reset || core_reset_request || pending) begin
            count <= 3'd0;
        end
        else if (count != 3'd4) begin
            count <= count + 3'd1;
        end
    end

    // Clear the write pointers with the fabric
    always_ff @(posedge clk) begin
        if (core_reset_request || !core_reset || cleared) begin
            clear_request <= 1'b0;
        end
        else if (fabric_down && !clear_acknowledge_synced) begin
            clear_request <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset_request || !core_reset) begin
            cleared <= 1'b0;
        end
        else if (clear_request && clear_acknowledge_synced) begin
            cleared <= 1'b1;
        end
    end

    // Add a third stage to the fabric reset
    // Decode sees the fabric go down only after the write pointers, which take two stages, have settled.
    always_ff @(posedge clk) begin
        fabric_down <= down_synced;
    end

    // Report a flush only from a core that is out of reset
    // Decode holds no valid flush state until its own reset, which comes late in a power-up.
    always_ff @(posedge clk) begin
        flush_reported <= flush_done && !core_hold;
    end

    // Clear the read pointers and the generation while both domains are in reset
    // The reader keeps discarding until the cleared write pointer arrives, so the two sides meet at zero.
    always_ff @(posedge clk) begin
        core_clear <= core_reset && fabric_down;
    end

    // Leave the fabric reset after a fresh flush
    // The fabric also waits for any core reset to end, so that both pointer clears happen inside one window.
    assign release_fabric = fabric_reset && !fabric_reset_request && !stop_synced && done_seen_low && done_synced;

    // Lower the down signal while only a stale flush_done is seen
    // A reset that follows the last one too closely may leave decode still reporting the old flush, and decode only drops it once it sees the fabric up.
    assign blink = fabric_reset && !fabric_reset_request && !done_seen_low && done_synced;

    always_ff @(posedge fabric_clk) begin
        if (fabric_reset_request) begin
            reset_hold <= 1'b1;
            fabric_reset <= reset_hold;
        end
        else begin
            reset_hold <= (reset_hold || fabric_reset) && !release_fabric && !blink;
            fabric_reset <= (fabric_reset && !release_fabric) || (reset_hold && !fabric_reset);
        end
    end

    always_ff @(posedge fabric_clk) begin
        done_seen_low <= ((reset_hold || fabric_reset) && done_seen_low) || !done_synced;
    end

    // Freeze the writer on a stop, then acknowledge it
    always_ff @(posedge fabric_clk) begin
        if (fabric_reset_request) begin
            stop_hold <= 1'b0;
            acknowledge <= 1'b0;
        end
        else begin
            stop_hold <= stop_synced;
            acknowledge <= stop_hold;
        end
    end

    always_ff @(posedge fabric_clk) begin
        clear_acknowledge <= clear_request_synced && fabric_reset;
    end

    // Hold the writer while the core holds its ports
    // The stop request falls as the core leaves reset, and a new request can raise it again only after the old
    // acknowledgement has fallen. The core's hold rises at once with the new request, so it covers that round trip.
    assign fabric_hold = fabric_reset_request || reset_hold || fabric_reset || stop_synced || core_hold_synced;
    assign fabric_clear = clear_request_synced && fabric_reset;

endmodule
