// C/A code generator step

module ca_code_step (
  input  logic [10:1] g1,
  input  logic [10:1] g2,
  output logic        chip,
  output logic        previous_chip,
  output logic [10:1] g1_next,
  output logic [10:1] g2_next
);

  assign chip = g1[10] ^ g2[10];
  assign g1_next = {g1[9:1], g1[3] ^ g1[10]};
  assign g2_next = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};

  // Recover the chip before this state from the feedback taps
  assign previous_chip = g1[1] ^ g1[4] ^ g2[1] ^ g2[3] ^ g2[4] ^ g2[7] ^ g2[9] ^ g2[10];

endmodule
