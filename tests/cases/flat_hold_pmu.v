module pmu (
    clk,
    d,
    q
);
    input clk;
    input d;
    output q;

    wire clk_1;
    wire clk_2;
    wire clk_3;
    wire clk_4;
    wire clk_5;
    wire clk_6;
    wire clk_7;
    wire clk_8;
    wire clk_9;
    wire clk_10;
    wire clk_11;
    wire clk_12;
    wire first_qn;
    wire hold1_net;
    wire hold_hop_net_0;
    wire hold_hop_net_1;

    // CLOCK
    BUFx2_ASAP7_75t_L clk_chain_0 (.A(clk), .Y(clk_1));
    BUFx2_ASAP7_75t_L clk_chain_1 (.A(clk_1), .Y(clk_2));
    BUFx2_ASAP7_75t_L clk_chain_2 (.A(clk_2), .Y(clk_3));
    BUFx2_ASAP7_75t_L clk_chain_3 (.A(clk_3), .Y(clk_4));
    BUFx2_ASAP7_75t_L clk_chain_4 (.A(clk_4), .Y(clk_5));
    BUFx2_ASAP7_75t_L clk_chain_5 (.A(clk_5), .Y(clk_6));
    BUFx2_ASAP7_75t_L clk_chain_6 (.A(clk_6), .Y(clk_7));
    BUFx2_ASAP7_75t_L clk_chain_7 (.A(clk_7), .Y(clk_8));
    BUFx2_ASAP7_75t_L clk_chain_8 (.A(clk_8), .Y(clk_9));
    BUFx2_ASAP7_75t_L clk_chain_9 (.A(clk_9), .Y(clk_10));
    BUFx2_ASAP7_75t_L clk_chain_10 (.A(clk_10), .Y(clk_11));
    BUFx2_ASAP7_75t_L clk_chain_11 (.A(clk_11), .Y(clk_12));

    // REGISTERS AND HOLD CELLS
    DFFHQNx1_ASAP7_75t_L first (.CLK(clk_12), .D(d), .QN(first_qn));
    BUFx2_ASAP7_75t_L hold1 (.A(first_qn), .Y(hold1_net));
    HB4xp67_ASAP7_75t_R hold_hop_0 (.A(hold1_net), .Y(hold_hop_net_0));
    HB4xp67_ASAP7_75t_R hold_hop_1 (.A(hold_hop_net_0), .Y(hold_hop_net_1));
    DFFHQNx1_ASAP7_75t_L second (.CLK(clk_12), .D(hold_hop_net_1), .QN(q));
endmodule
