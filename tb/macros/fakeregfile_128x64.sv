// Model of the fakeregfile_128x64 macro
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    output logic [63:0] rdata_out
);

    logic [63:0] memory [128];

    // Write the masked bits
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read one row
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

    // Check for a row collision
    // The macro does not define which port wins, so the design must never read a row in the cycle that writes it.
    always_ff @(posedge rclk) begin
        if (ren_in && wen_in) begin
            assert (raddr_in != waddr_in)
            else $error("fakeregfile_128x64: row %0d written and read in one cycle", raddr_in);
        end
    end

endmodule
