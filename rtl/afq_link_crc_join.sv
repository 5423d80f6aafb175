// Second CRC stage: combines the partial sums of the bit groups.
module afq_link_crc_join
  import afq_pkg::*;
  import afq_link_crc_pkg::*;
(
  input  crc_part_t         part,
  output logic [CRC_W-1:0]  crc
);

  always_comb begin
    crc = '0;
    for (int g = 0; g < CRC_GROUPS; g++) begin
      crc = crc ^ part[g];
    end
  end

endmodule
