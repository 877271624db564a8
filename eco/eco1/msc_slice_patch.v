// Metal-only patch of the routed slice for ECO 1, in the base netlist's names.
module msc_slice_patch (
  input _13512_,   // the two inputs of the OR2 that gives _13522_, the response
  input _11593_,   // mux's select of register 1 (in_write | in_addr != 1)
  input _11571_,   // ~local_access
  input _15255_,   // rst_n & ~(write of register 1), the counter mux's select of the sum
  input _06130_,   // QN of the slice's reset register, ~rst_n
  input _03142_,   // QN of u_cfg.count_q[0]
  input _03144_,   // QN of u_cfg.count_q[2]
  input _10455_,   // count_q[1]
  input _15259_,   // count_q[3]
  input _15267_,   // next errors_q[0] from the counter mux
  input _15268_,
  input _15270_,
  input _15273_,   // next errors_q[3]

  output eco1_select,
  output eco1_sum_off,
  output eco1_errors_read,
  output eco1_reset_n,
  output eco1_load_count_n,
  output eco1_load_count,
  output eco1_count0,
  output eco1_count2,

  (* eco_from = "_15255_", eco_loads = "_28416_/B1 _28421_/B1 _28425_/C1 _28428_/A1 _28428_/B1",
     eco_keeps = "_28405_/A1 _28406_/A1 _28408_/A1 _28408_/B1 _28411_/B1" *)
  output eco1_keep_sum,

  (* eco_from = "_15267_", eco_loads = "u_cfg.errors_q[0]$_SDFF_PP0_/D" *)
  output eco1_errors_next0,
  (* eco_from = "_15268_", eco_loads = "u_cfg.errors_q[1]$_SDFF_PP0_/D" *)
  output eco1_errors_next1,
  (* eco_from = "_15270_", eco_loads = "u_cfg.errors_q[2]$_SDFF_PP0_/D" *)
  output eco1_errors_next2,
  (* eco_from = "_15273_", eco_loads = "u_cfg.errors_q[3]$_SDFF_PP0_/D" *)
  output eco1_errors_next3
);

  // READ SELECT
  // The response mux's own select of register 1 (_13522_, in_write |
  // in_addr != 1) runs on M5 in the base, which the ECO must leave as it is,
  // so a spare ORs the select's two inputs again.
  AO22x1_ASAP7_75t_L eco1_select_copy (.A1(_13512_), .A2(_13512_), .B1(_11593_), .B2(_11593_), .Y(eco1_select));
  NOR2xp33_ASAP7_75t_L eco1_read (.A(eco1_select), .B(_11571_), .Y(eco1_errors_read));

  // HIGH BITS
  // _15255_ = rst_n & ~write is the counter mux's select of the saturated
  // sum. Bits 4 to 7 take it from a copy that a read also holds low, so that
  // they load 0 in a read: ~(~errors_read & _15255_), inverted.
  OAI22xp5_ASAP7_75t_L eco1_sum (.A1(eco1_select), .A2(_11571_), .B1(_15255_), .B2(_15255_), .Y(eco1_sum_off));
  INVx2_ASAP7_75t_L eco1_keep (.A(eco1_sum_off), .Y(eco1_keep_sum));

  // LOAD SELECT
  // Every buffered copy of rst_n runs on M5 or M6 in the base, which the ECO
  // must leave as it is, so a spare inverts the reset register's own output,
  // which runs on M1 and M2. The write decode in _15255_ comes too late for
  // the low bits' select.
  INVx2_ASAP7_75t_L eco1_reset (.A(_06130_), .Y(eco1_reset_n));
  NAND2xp5_ASAP7_75t_L eco1_load_n (.A(eco1_errors_read), .B(eco1_reset_n), .Y(eco1_load_count_n));
  INVx2_ASAP7_75t_L eco1_load (.A(eco1_load_count_n), .Y(eco1_load_count));

  // LOW BITS
  // With errors_kept at 0 the sum is count_q, which never saturates, so a
  // read loads count_q into bits 0 to 3. The counter keeps QN alone, and
  // bits 0 and 2 have no true count_q net.
  INVx2_ASAP7_75t_L eco1_count_bit0 (.A(_03142_), .Y(eco1_count0));
  INVx2_ASAP7_75t_L eco1_count_bit2 (.A(_03144_), .Y(eco1_count2));
  AO22x1_ASAP7_75t_L eco1_next_bit0 (.A1(eco1_load_count), .A2(eco1_count0), .B1(eco1_load_count_n), .B2(_15267_), .Y(eco1_errors_next0));
  AO22x1_ASAP7_75t_L eco1_next_bit1 (.A1(eco1_load_count), .A2(_10455_), .B1(eco1_load_count_n), .B2(_15268_), .Y(eco1_errors_next1));
  AO22x1_ASAP7_75t_L eco1_next_bit2 (.A1(eco1_load_count), .A2(eco1_count2), .B1(eco1_load_count_n), .B2(_15270_), .Y(eco1_errors_next2));
  AO22x1_ASAP7_75t_L eco1_next_bit3 (.A1(eco1_load_count), .A2(_15259_), .B1(eco1_load_count_n), .B2(_15273_), .Y(eco1_errors_next3));

endmodule
