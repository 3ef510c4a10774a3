// Lajes-ILS sizes shared by the top and the slice

`define ILS_SLICE_QUEUE_DEPTH 4
`define ILS_MISS_BUFFER_DEPTH 4
`define ILS_REPLAY_DEPTH 2
`define ILS_RETURN_BUFFER_DEPTH 4
`define ILS_L1_REQUEST_CREDITS 4
`define ILS_FILL_BUFFER_DEPTH 2
