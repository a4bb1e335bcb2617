// Queue state bank
module qarb_state_bank (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    // Write whole rows
    fakeregfile_128x64 u_ram (
        .wclk      (clk),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .rdata_out (read_data)
    );

endmodule
