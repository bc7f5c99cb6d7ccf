module msel_stepping (
  (* keep *) output logic [7:0] field
);

  // One tie-high and one tie-low cell per bit, the bit joined to the cell of its value (0x01) and the other
  // cell left open, so that a later stepping moves the joint on Metal2 and Via1 alone. Every cell is kept, the
  // open ones included.

  (* keep *) sg13g2_tiehi bit_0_high (.L_HI(field[0]));
  (* keep *) sg13g2_tielo bit_0_low (.L_LO());

  (* keep *) sg13g2_tiehi bit_1_high (.L_HI());
  (* keep *) sg13g2_tielo bit_1_low (.L_LO(field[1]));

  (* keep *) sg13g2_tiehi bit_2_high (.L_HI());
  (* keep *) sg13g2_tielo bit_2_low (.L_LO(field[2]));

  (* keep *) sg13g2_tiehi bit_3_high (.L_HI());
  (* keep *) sg13g2_tielo bit_3_low (.L_LO(field[3]));

  (* keep *) sg13g2_tiehi bit_4_high (.L_HI());
  (* keep *) sg13g2_tielo bit_4_low (.L_LO(field[4]));

  (* keep *) sg13g2_tiehi bit_5_high (.L_HI());
  (* keep *) sg13g2_tielo bit_5_low (.L_LO(field[5]));

  (* keep *) sg13g2_tiehi bit_6_high (.L_HI());
  (* keep *) sg13g2_tielo bit_6_low (.L_LO(field[6]));

  (* keep *) sg13g2_tiehi bit_7_high (.L_HI());
  (* keep *) sg13g2_tielo bit_7_low (.L_LO(field[7]));

endmodule
