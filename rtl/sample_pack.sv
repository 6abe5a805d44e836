// Packs four 16-bit samples aligned to the most significant bit into one CSI-2 group.
module sample_pack (
  input  logic [2:0]  depth,         // 1 8-bit, 2 10-bit, 3 12-bit, 4 14-bit, 5 16-bit
  input  logic [63:0] samples,       // sample k in [16k+15:16k]
  output logic [63:0] group_bytes    // first byte in [7:0], unused bytes 0
);

  logic [31:0] high_bytes;

  assign high_bytes = {samples[63:56], samples[47:40], samples[31:24], samples[15:8]};

  always_comb begin
    case (depth)
      3'd1: group_bytes = {32'h0, high_bytes};
      3'd2: group_bytes = {24'h0, samples[55:54], samples[39:38], samples[23:22], samples[7:6], high_bytes};
      3'd3: group_bytes = {16'h0, samples[55:52], samples[39:36], samples[63:56], samples[47:40],
                           samples[23:20], samples[7:4], samples[31:24], samples[15:8]};
      3'd4: group_bytes = {8'h0, samples[55:50], samples[39:34], samples[23:18], samples[7:2], high_bytes};
      default: group_bytes = samples;
    endcase
  end

endmodule
