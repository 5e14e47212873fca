// Clock gate closing monitor
module gate_idle_monitor #(
  parameter int GROUPS = 10
) (
  input logic              clk,
  input logic              activity,
  input logic [GROUPS-1:0] enables
);

  int              trace;
  longint          cycle = 0;
  logic [GROUPS:0] last;
  bit              started = 0;
  string           path;

  initial begin
    if (!$value$plusargs("gate_trace=%s", path)) begin
      path = "gate_trace.txt";
    end
    trace = $fopen(path, "w");
    $fdisplay(trace, "groups front ret bank0 bank1 bank2 bank3 sb retire packer dispatch");
  end

  // Record the port activity and the enables, group 0 rightmost, at every change
  always @(negedge clk) begin
    if (!started || {activity, enables} != last) begin
      $fdisplay(trace, "%0d %b %b", cycle, activity, enables);
    end
    last = {activity, enables};
    started = 1;
    cycle++;
  end

  final begin
    $fdisplay(trace, "end %0d", cycle);
    $fclose(trace);
  end

endmodule

// Watch every functional gate of the block, with the ports and the core reset as activity
// Leave out the read channel, because a register read reaches only the always-on group.
bind iwan_wpd gate_idle_monitor #(
  .GROUPS (10)
) u_gate_idle_monitor (
  .clk      (clk),
  .activity (rst_core | (|ras_valid) | blend_valid | axi_awvalid | axi_wvalid | axi_bvalid |
             core0_ret_valid | core1_ret_valid | core2_ret_valid | core3_ret_valid |
             core4_ret_valid | core5_ret_valid | core6_ret_valid | core7_ret_valid |
             core0_credit | core1_credit | core2_credit | core3_credit |
             core4_credit | core5_credit | core6_credit | core7_credit |
             core0_dsp_valid | core1_dsp_valid | core2_dsp_valid | core3_dsp_valid |
             core4_dsp_valid | core5_dsp_valid | core6_dsp_valid | core7_dsp_valid),
  .enables  ({u_cg_dsp.enable, u_cg_packer.enable, u_cg_retire.enable, u_cg_sb.enable,
              g_cg_bank[3].u_cg_bank.enable, g_cg_bank[2].u_cg_bank.enable,
              g_cg_bank[1].u_cg_bank.enable, g_cg_bank[0].u_cg_bank.enable,
              u_cg_ret.enable, u_cg_front.enable})
);
