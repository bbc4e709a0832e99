// Netlist for the floorplan check's failing case: a sensor and two memories, no scan chains
module alphorn_mrg (lst0_valid, pix_n_valid);
  output lst0_valid;
  input pix_n_valid;
  BUFx2_ASAP7_75t_R u_buffer (.A(pix_n_valid), .Y(lst0_valid));
endmodule
