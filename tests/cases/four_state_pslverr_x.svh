// ------------------------------------------------------------------
// four_state_pslverr_x.svh  Leaves pslverr of the stub unreset
// ------------------------------------------------------------------
`define LEAVE_PSLVERR
