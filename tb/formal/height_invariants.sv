// Commit invariants for the height proof

module commit_invariants (
  input logic        ctrl_clk,
  input logic        commit_accept,
  input logic [11:0] held_height,
  input logic        commit_outstanding,
  input logic        commit_issued,
  input logic        commit_request,
  input logic        request_stage1,
  input logic        request_stage2,
  input logic        commit_request_seen,
  input logic        commit_ack,
  input logic        commit_take,
  input logic        ack_stage1,
  input logic        ack_stage2,
  input logic        commit_ack_seen
);

  // Note whether a commit has been accepted since power-on
  logic accepted = 1'b0;

  always_ff @(posedge ctrl_clk)
    if (commit_accept)
      accepted <= 1'b1;

  // Hold a legal height once accepted, and every toggle at rest before
  always_comb begin
    if (accepted)
      assert ((held_height[2:0] == 3'd0) && (held_height >= 12'd64) && (held_height <= 12'd2048));
    if (!accepted) begin
      assert (!commit_outstanding && !commit_issued && !commit_request);
      assert (!request_stage1 && !request_stage2 && !commit_request_seen);
      assert (!commit_ack && !commit_take);
      assert (!ack_stage1 && !ack_stage2 && !commit_ack_seen);
    end
  end

endmodule

module current_invariants (
  input logic [1:0]  state,
  input logic [11:0] current_height
);

  // Run only with a legal current height
  always_comb
    if (state != 2'd0)
      assert ((current_height[2:0] == 3'd0) && (current_height >= 12'd64) && (current_height <= 12'd2048));

endmodule

bind register_block commit_invariants u_commit_invariants (
  .ctrl_clk            (ctrl_clk),
  .commit_accept       (commit_accept),
  .held_height         (held_height),
  .commit_outstanding  (commit_outstanding),
  .commit_issued       (commit_issued),
  .commit_request      (commit_request),
  .request_stage1      (u_commit_request_sync.stage1),
  .request_stage2      (u_commit_request_sync.stage2),
  .commit_request_seen (commit_request_seen),
  .commit_ack          (commit_ack),
  .commit_take         (commit_take),
  .ack_stage1          (u_commit_ack_sync.stage1),
  .ack_stage2          (u_commit_ack_sync.stage2),
  .commit_ack_seen     (commit_ack_seen)
);

bind video_input current_invariants u_current_invariants (
  .state          (state),
  .current_height (current_height)
);
