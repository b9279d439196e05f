// Metal revision ties

module umve_revision (
  output logic [7:0] metal_revision
);

  // Give each bit a low and a high tie cell side by side
  // The bit is wired to one of the pair, so that a change in metal alone flips it by moving that one
  // connection. Both cells are kept through synthesis and every repair.
  // Metal revision 2: bit 0 moves back to its low tie, and bit 1 to its high tie
  TIELOx1_ASAP7_75t_R u_bit0_low (.L (metal_revision[0]));
  TIEHIx1_ASAP7_75t_R u_bit0_high (.H ());
  TIELOx1_ASAP7_75t_R u_bit1_low (.L ());
  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (metal_revision[1]));
  TIELOx1_ASAP7_75t_R u_bit2_low (.L (metal_revision[2]));
  TIEHIx1_ASAP7_75t_R u_bit2_high (.H ());
  TIELOx1_ASAP7_75t_R u_bit3_low (.L (metal_revision[3]));
  TIEHIx1_ASAP7_75t_R u_bit3_high (.H ());
  TIELOx1_ASAP7_75t_R u_bit4_low (.L (metal_revision[4]));
  TIEHIx1_ASAP7_75t_R u_bit4_high (.H ());
  TIELOx1_ASAP7_75t_R u_bit5_low (.L (metal_revision[5]));
  TIEHIx1_ASAP7_75t_R u_bit5_high (.H ());
  TIELOx1_ASAP7_75t_R u_bit6_low (.L (metal_revision[6]));
  TIEHIx1_ASAP7_75t_R u_bit6_high (.H ());
  TIELOx1_ASAP7_75t_R u_bit7_low (.L (metal_revision[7]));
  TIEHIx1_ASAP7_75t_R u_bit7_high (.H ());

endmodule
