module limoges_sched (clk, rst_n, apb_clk, apb_rst_n, scan_clk, enq_valid, enq_ready, enq_flow, enq_length, deq_valid,
    deq_ready, deq_flow, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
    test_mode, scan_en, scan_si, scan_so);
 input clk;
 input rst_n;
 input apb_clk;
 input apb_rst_n;
 input scan_clk;
 input enq_valid;
 output enq_ready;
 input [10:0] enq_flow;
 input [13:0] enq_length;
 output deq_valid;
 input deq_ready;
 output [10:0] deq_flow;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input test_mode;
 input scan_en;
 input [3:0] scan_si;
 output [3:0] scan_so;

 wire test_mode_n;
 wire main_clk;
 wire bus_clk;
 wire si0;
 wire si1;
 wire si2;
 wire si3;
 wire l1_0;
 wire l1_1;
 wire l1_2;
 wire l1_3;
 wire l2_0;
 wire l2_1;
 wire l2_1_far;
 wire l2_2;
 wire l2_3;
 wire l3_0;
 wire l3_1;
 wire l3_2;
 wire l3_3;
 wire l3_3_n;
 wire l3_3_p;
 wire l4_0;
 wire l4_1;
 wire l4_1_n;
 wire l4_1_p;
 wire l4_2;
 wire l4_3;
 wire q00;
 wire q01;
 wire q02;
 wire q20;
 wire q21;
 wire q22;
 wire q30;

 // clock muxes
 INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode),
    .Y(test_mode_n));
 OA222x2_ASAP7_75t_SL main_mux (.A1(test_mode_n),
    .A2(scan_clk),
    .B1(test_mode),
    .B2(clk),
    .C1(scan_clk),
    .C2(clk),
    .Y(main_clk));
 OA222x2_ASAP7_75t_SL bus_mux (.A1(test_mode_n),
    .A2(scan_clk),
    .B1(test_mode),
    .B2(apb_clk),
    .C1(scan_clk),
    .C2(apb_clk),
    .Y(bus_clk));

 // scan inputs
 BUFx2_ASAP7_75t_R in0 (.A(scan_si[0]),
    .Y(si0));
 BUFx2_ASAP7_75t_R in1 (.A(scan_si[1]),
    .Y(si1));
 BUFx3_ASAP7_75t_L in2 (.A(scan_si[2]),
    .Y(si2));
 BUFx2_ASAP7_75t_R in3 (.A(scan_si[3]),
    .Y(si3));

 // banks
 sched_bank u_bank0 (.clk(main_clk),
    .dn_payload({enq_length[0], enq_flow, enq_length, enq_flow, enq_flow}),
    .dn_valid(enq_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_si({si3,
    si2,
    si1,
    si0}),
    .scan_so({l1_3,
    l1_2,
    l1_1,
    l1_0}));
 sched_bank u_bank1 (.clk(main_clk),
    .dn_payload({enq_length[0], enq_flow, enq_length, enq_flow, enq_flow}),
    .dn_valid(enq_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_si({l1_3,
    l1_2,
    l1_1,
    l1_0}),
    .scan_so({l2_3,
    l2_2,
    l2_1,
    l2_0}));
 BUFx4_ASAP7_75t_R repeat1 (.A(l2_1),
    .Y(l2_1_far));
 sched_bank u_bank2 (.clk(main_clk),
    .dn_payload({enq_length[0], enq_flow, enq_length, enq_flow, enq_flow}),
    .dn_valid(enq_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_si({l2_3,
    l2_2,
    l2_1_far,
    l2_0}),
    .scan_so({l3_3,
    l3_2,
    l3_1,
    l3_0}));
 INVx1_ASAP7_75t_R pair0 (.A(l3_3),
    .Y(l3_3_n));
 INVx2_ASAP7_75t_SL pair1 (.A(l3_3_n),
    .Y(l3_3_p));
 sched_bank u_bank3 (.clk(main_clk),
    .dn_payload({enq_length[0], enq_flow, enq_length, enq_flow, enq_flow}),
    .dn_valid(enq_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_si({l3_3_p,
    l3_2,
    l3_1,
    l3_0}),
    .scan_so({l4_3,
    l4_2,
    l4_1,
    l4_0}));

 // chain 0, into the bus domain and out again
 SDFHx1_ASAP7_75t_R t00 (.CLK(main_clk),
    .QN(q00),
    .D(enq_flow[0]),
    .SE(scan_en),
    .SI(l4_0));
 SDFHx1_ASAP7_75t_R t01 (.CLK(bus_clk),
    .QN(q01),
    .D(apb_pwdata[0]),
    .SE(scan_en),
    .SI(q00));
 SDFHx1_ASAP7_75t_R t02 (.CLK(main_clk),
    .QN(q02),
    .D(enq_flow[1]),
    .SE(scan_en),
    .SI(q01));
 BUFx2_ASAP7_75t_R out0 (.A(q02),
    .Y(scan_so[0]));

 // chain 1
 INVx1_ASAP7_75t_R hold0 (.A(l4_1),
    .Y(l4_1_n));
 INVx1_ASAP7_75t_L hold1 (.A(l4_1_n),
    .Y(l4_1_p));
 SDFHx1_ASAP7_75t_R t10 (.CLK(main_clk),
    .QN(scan_so[1]),
    .D(enq_flow[2]),
    .SE(scan_en),
    .SI(l4_1_p));

 // chain 2
 SDFHx1_ASAP7_75t_R t20 (.CLK(main_clk),
    .QN(q20),
    .D(enq_flow[3]),
    .SE(scan_en),
    .SI(l4_2));
 SDFHx2_ASAP7_75t_R t21 (.CLK(main_clk),
    .QN(q21),
    .D(enq_flow[4]),
    .SE(scan_en),
    .SI(q20));
 SDFHx1_ASAP7_75t_SL t22 (.CLK(main_clk),
    .QN(q22),
    .D(enq_flow[5]),
    .SE(scan_en),
    .SI(q21));
 BUFx2_ASAP7_75t_R out2 (.A(q22),
    .Y(scan_so[2]));

 // chain 3
 SDFHx1_ASAP7_75t_R t30 (.CLK(main_clk),
    .QN(q30),
    .D(enq_flow[6]),
    .SE(scan_en),
    .SI(l4_3));
 BUFx2_ASAP7_75t_R out3 (.A(q30),
    .Y(scan_so[3]));
endmodule
