// =============================================================================
// rae_arbiter_bind.sv : grant order checker in every arbiter
// =============================================================================

bind rae_arbiter rae_arbiter_order #(.N(N)) u_order (.*);
