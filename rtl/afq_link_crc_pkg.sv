// Constant functions that unroll the link CRC into XOR masks for a two-stage check.
package afq_link_crc_pkg;

  import afq_pkg::*;

  localparam int CRC_GROUPS = 8;
  localparam int CRC_GROUP_W = (CRC_DATA_W + CRC_GROUPS - 1) / CRC_GROUPS;

  typedef logic [CRC_W-1:0][CRC_DATA_W-1:0] crc_matrix_t;
  typedef logic [CRC_GROUPS-1:0][CRC_W-1:0] crc_part_t;

  // DATA BITS FEEDING EACH CRC BIT
  // The register starts at zero here, so the preset is added separately as a constant.
  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t state;
    logic [CRC_DATA_W-1:0] feedback;
    state = '0;
    for (int i = CRC_DATA_W - 1; i >= 0; i--) begin
      feedback = state[CRC_W-1];
      feedback[i] = ~feedback[i];
      for (int j = CRC_W - 1; j > 0; j--) begin
        state[j] = CRC_POLY[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  // PRESET CONTRIBUTION
  function automatic logic [CRC_W-1:0] crc_preset_term();
    logic [CRC_W-1:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < CRC_DATA_W; i++) begin
      crc = crc[CRC_W-1] ? ({crc[CRC_W-2:0], 1'b0} ^ CRC_POLY) : {crc[CRC_W-2:0], 1'b0};
    end
    return crc;
  endfunction

  // BIT-SERIAL REFERENCE
  function automatic logic [CRC_W-1:0] crc_serial(input logic [CRC_DATA_W-1:0] data);
    logic [CRC_W-1:0] crc;
    logic feedback;
    crc = CRC_INIT;
    for (int i = CRC_DATA_W - 1; i >= 0; i--) begin
      feedback = crc[CRC_W-1] ^ data[i];
      crc = feedback ? ({crc[CRC_W-2:0], 1'b0} ^ CRC_POLY) : {crc[CRC_W-2:0], 1'b0};
    end
    return crc;
  endfunction

  // FIRST STAGE OF A CONSTANT VECTOR
  function automatic crc_part_t crc_fold_const(input logic [CRC_DATA_W-1:0] data);
    crc_matrix_t matrix;
    crc_part_t part;
    matrix = crc_matrix();
    part = '0;
    for (int g = 0; g < CRC_GROUPS; g++) begin
      for (int j = 0; j < CRC_W; j++) begin
        for (int i = g * CRC_GROUP_W; i < (g + 1) * CRC_GROUP_W && i < CRC_DATA_W; i++) begin
          part[g][j] = part[g][j] ^ (data[i] & matrix[j][i]);
        end
      end
    end
    part[0] = part[0] ^ crc_preset_term();
    return part;
  endfunction

endpackage
