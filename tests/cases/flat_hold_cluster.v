module pmu_cluster (
    clk,
    fclk,
    data_in,
    data_out
);
    input clk;
    input fclk;
    input data_in;
    output data_out;

    wire clk_root_net;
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
    wire pmu_q;
    wire word_qn;
    wire hold7_net;
    wire hold_hop_net_0;
    wire hold_hop_net_1;
    wire out_qn;

    // CLOCK
    BUFx4f_ASAP7_75t_L clk_root (.A(clk), .Y(clk_root_net));
    BUFx2_ASAP7_75t_L clk_chain_0 (.A(clk_root_net), .Y(clk_1));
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

    // PMUS
    pmu u_pmu0 (.clk(clk_root_net), .d(data_in), .q(pmu_q));
    pmu u_pmu1 (.clk(clk_root_net), .d(data_in), .q());
    pmu u_pmu2 (.clk(clk_root_net), .d(data_in), .q());
    pmu u_pmu3 (.clk(clk_root_net), .d(data_in), .q());
    pmu u_pmu4 (.clk(clk_root_net), .d(data_in), .q());
    pmu u_pmu5 (.clk(clk_root_net), .d(data_in), .q());
    pmu u_pmu6 (.clk(clk_root_net), .d(data_in), .q());
    pmu u_pmu7 (.clk(clk_root_net), .d(data_in), .q());

    // REGISTERS AND HOLD CELLS
    DFFHQNx1_ASAP7_75t_L \hold_word[0]$_DFF_P_  (.CLK(clk_12), .D(pmu_q), .QN(word_qn));
    BUFx2_ASAP7_75t_L hold7 (.A(word_qn), .Y(hold7_net));
    HB4xp67_ASAP7_75t_R hold_hop_0 (.A(hold7_net), .Y(hold_hop_net_0));
    HB4xp67_ASAP7_75t_R hold_hop_1 (.A(hold_hop_net_0), .Y(hold_hop_net_1));
    DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk_12), .D(hold_hop_net_1), .QN(out_qn));
    INVx1_ASAP7_75t_L out_inverter (.A(out_qn), .Y(data_out));
endmodule
