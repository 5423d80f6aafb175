// First CRC stage: one partial XOR sum per bit group, the preset folded into group 0.
module afq_link_crc_fold
  import afq_pkg::*;
  import afq_link_crc_pkg::*;
(
  input  logic [CRC_DATA_W-1:0] data,
  output crc_part_t             part
);

  localparam crc_matrix_t MATRIX = crc_matrix();
  localparam logic [CRC_W-1:0] PRESET = crc_preset_term();

  for (genvar g = 0; g < CRC_GROUPS; g++) begin : g_group
    localparam int LO = g * CRC_GROUP_W;
    localparam int HI = (LO + CRC_GROUP_W > CRC_DATA_W) ? CRC_DATA_W - 1 : LO + CRC_GROUP_W - 1;
    for (genvar j = 0; j < CRC_W; j++) begin : g_bit
      if (g == 0) begin : g_preset
        assign part[g][j] = (^(data[HI:LO] & MATRIX[j][HI:LO])) ^ PRESET[j];
      end else begin : g_plain
        assign part[g][j] = ^(data[HI:LO] & MATRIX[j][HI:LO]);
      end
    end
  end

endmodule
