module census_block (clk,
    scan_enable,
    scan_in,
    load,
    address,
    data,
    ring_out);
 input clk;
 input scan_enable;
 input scan_in;
 input load;
 input address;
 input [1:0] data;
 output ring_out;

 wire \u_core.state_qn ;
 wire \u_buffers.write_word[1] ;
 wire [127:0] read_word;
 wire state_q;
 wire load_n;
 wire next_state;
 wire scan_shift;
 wire count_qn;
 wire count_q;
 wire count_q_held;
 wire count_next;
 wire flag_qn;
 wire flag_d;
 wire mode_qn;
 wire mode_q;
 wire mode_next;
 wire load_data;
 wire gated_clk;
 wire write_stage;
 wire write_low;
 wire address_held;

 SDFHx1_ASAP7_75t_R \u_core.state$_DFFE_PP_  (.CLK(clk),
    .QN(\u_core.state_qn ),
    .D(next_state),
    .SE(scan_enable),
    .SI(scan_shift));
 INVx1_ASAP7_75t_R _101_ (.A(\u_core.state_qn ),
    .Y(state_q));
 INVx1_ASAP7_75t_R _102_ (.A(load),
    .Y(load_n));
 AO32x1_ASAP7_75t_R _103_ (.A1(load),
    .A2(data[0]),
    .A3(data[0]),
    .B1(state_q),
    .B2(load_n),
    .Y(next_state));
 SDFHx1_ASAP7_75t_L \u_core.count[0]$_DFFE_PP_  (.CLK(clk),
    .QN(count_qn),
    .D(count_next),
    .SE(scan_enable),
    .SI(address_held));
 INVx1_ASAP7_75t_L _104_ (.A(count_qn),
    .Y(count_q));
 BUFx2_ASAP7_75t_R hold4 (.A(count_q),
    .Y(count_q_held));
 AO32x1_ASAP7_75t_SL _105_ (.A1(load_n),
    .A2(count_q_held),
    .A3(count_q_held),
    .B1(load),
    .B2(data[1]),
    .Y(count_next));
 DFFHQNx1_ASAP7_75t_R \u_core.flag$_DFF_P_  (.CLK(clk),
    .QN(flag_qn),
    .D(flag_d));
 BUFx4_ASAP7_75t_R hold2 (.A(address),
    .Y(flag_d));
 ICGx2_ASAP7_75t_R \u_clock_gate.u_cell  (.ENA(load),
    .SE(scan_enable),
    .CLK(clk),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_core.mode$_DFFE_PP_  (.CLK(gated_clk),
    .QN(mode_qn),
    .D(mode_next),
    .SE(scan_enable),
    .SI(\u_core.state_qn ));
 INVx1_ASAP7_75t_R _107_ (.A(mode_qn),
    .Y(mode_q));
 AND2x2_ASAP7_75t_R _108_ (.A(load),
    .B(data[0]),
    .Y(load_data));
 AO21x1_ASAP7_75t_R _106_ (.A1(\load_n ),
    .A2(mode_q),
    .B(load_data),
    .Y(mode_next));
 AO32x1_ASAP7_75t_L _109_ (.A1(data[0]),
    .A2(data[1]),
    .A3(load),
    .B1(address),
    .B2(scan_enable),
    .Y(ring_out));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(scan_shift));
 // sram write path
 BUFx2_ASAP7_75t_R hold3 (.A(data[0]),
    .Y(write_stage));
 BUFx4_ASAP7_75t_R hold5 (.A(write_stage),
    .Y(write_low));
 BUFx2_ASAP7_75t_R hold6 (.A(data[1]),
    .Y(\u_buffers.write_word[1] ));
 BUFx4_ASAP7_75t_R hold7 (.A(address),
    .Y(address_held));
 fakeram_256x128 \u_buffers.u_macro  (.rd_out(read_word),
    .wd_in({126'b0,
    \u_buffers.write_word[1] ,
    write_low}),
    .addr_in({7'b0,
    \address_held }),
    .we_in(load),
    .ce_in(1'b1),
    .clk(clk));
 TAPCELL_ASAP7_75t_R PHY_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 DECAPx2_ASAP7_75t_R DECAP_0_2 ();
endmodule
