// One 512 x 32 line buffer SRAM with its read capture register.
module line_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] read_port_data;
  logic [31:0] write_port_unused;
  logic [31:0] rdata_q;

  // Write on port 0, read on port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (write_port_unused),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_port_data)
  );

  // Read data settles after the falling edge, leaving half a cycle, so it is
  // captured straight from the pins with no logic in front of the register.
  always_ff @(posedge clk) begin
    rdata_q <= read_port_data;
  end

  assign read_data = rdata_q;

endmodule
