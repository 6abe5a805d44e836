// Unpacks one group of four CSI-2 samples into 16-bit samples aligned to the most significant bit.
module sample_unpack (
  input  logic [2:0]  depth,         // 1 8-bit, 2 10-bit, 3 12-bit, 4 14-bit, 5 16-bit
  input  logic [63:0] group_bytes,   // first byte in [7:0]
  output logic [63:0] samples        // sample k in [16k+15:16k]
);

  always_comb begin
    case (depth)
      3'd1: begin
        for (int k = 0; k < 4; k++) begin
          samples[16*k +: 16] = {group_bytes[8*k +: 8], 8'h00};
        end
      end
      3'd2: begin
        for (int k = 0; k < 4; k++) begin
          samples[16*k +: 16] = {group_bytes[8*k +: 8], group_bytes[32+2*k +: 2], 6'h00};
        end
      end
      3'd3: begin
        samples = {group_bytes[39:32], group_bytes[47:44], 4'h0, group_bytes[31:24], group_bytes[43:40], 4'h0,
                   group_bytes[15:8], group_bytes[23:20], 4'h0, group_bytes[7:0], group_bytes[19:16], 4'h0};
      end
      3'd4: begin
        for (int k = 0; k < 4; k++) begin
          samples[16*k +: 16] = {group_bytes[8*k +: 8], group_bytes[32+6*k +: 6], 2'b00};
        end
      end
      default: begin
        samples = group_bytes;
      end
    endcase
  end

endmodule
