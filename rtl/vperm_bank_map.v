// Maps a word address to its bank and the address inside that bank.
module vperm_bank_map (
  input  [9:0] addr_i,       // {register, row}
  output [3:0] bank_o,       // one-hot
  output [7:0] bank_addr_o
);

  wire [4:0] register_number = addr_i[9:5];
  wire [4:0] row = addr_i[4:0];
  wire [1:0] bank;

  // The upper register bits are folded in so that aligned groups start in different banks.
  assign bank = row[1:0] + register_number[1:0] + register_number[3:2] + {1'b0, register_number[4]};

  assign bank_o[0] = (bank == 2'd0);
  assign bank_o[1] = (bank == 2'd1);
  assign bank_o[2] = (bank == 2'd2);
  assign bank_o[3] = (bank == 2'd3);

  assign bank_addr_o = {register_number, row[4:2]};

endmodule
