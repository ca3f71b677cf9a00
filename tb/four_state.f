// ---------------------------------------------------------------------------
// four_state.f : four-state reset bench sources
// ---------------------------------------------------------------------------
tb/four_state_tb.sv
