module cmp_hash (
  input  logic [63:0] word,
  output logic [8:0]  hash
);

  assign hash = word[8:0] ^ word[17:9] ^ word[26:18] ^ word[35:27]
              ^ word[44:36] ^ word[53:45] ^ word[62:54] ^ {8'b0, word[63]};

endmodule
