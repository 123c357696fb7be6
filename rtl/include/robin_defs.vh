// Recorder record layouts

`ifndef ROBIN_DEFS_VH
`define ROBIN_DEFS_VH

// Descriptor ops
`define OP_PROGRAM       4'd1
`define OP_FLUSH         4'd2
`define OP_READ          4'd3
`define OP_ERASE         4'd4
`define OP_RESET         4'd5
`define OP_TRAIN         4'd6
`define OP_CHECK_MARKER  4'd7

// Descriptor fields
`define DESC_OP          63:60
`define DESC_CE          59
`define DESC_TAG         58:54
`define DESC_EPOCH       53:50
`define DESC_OWNER       49:48
`define DESC_BLOCK_PAIR  47:37
`define DESC_PAGE        36:28
`define DESC_SLOT        27:24
`define DESC_CW_FIRST    23:18
`define DESC_CW_COUNT    17:11

// Event kinds
`define EVT_DATA_DONE       4'd1
`define EVT_OP_DONE         4'd2
`define EVT_READ_PREEMPTED  4'd3
`define EVT_ABORTED         4'd4

// Event fields
`define EVT_KIND         31:28
`define EVT_CHANNEL      27:25
`define EVT_CE           24
`define EVT_TAG          23:19
`define EVT_EPOCH        18:15
`define EVT_STATUS       14:7
`define EVT_NEXT_CW      6:1

// Submission fields (op uses the descriptor op codes, low three bits)
`define SUB_OP           63:61
`define SUB_DIE          60:57
`define SUB_TAG          56:52
`define SUB_BLOCK_PAIR   51:41
`define SUB_PAGE         40:32
`define SUB_SLOT         31:28
`define SUB_CW_FIRST     27:22
`define SUB_CW_COUNT     21:15

// Completion status
`define CPL_OK           3'd0
`define CPL_FAIL         3'd1
`define CPL_ABORTED      3'd2
`define CPL_MARKED_BAD   3'd3
`define CPL_REJECTED     3'd4

// Completion fields
`define CPL_DIE          31:28
`define CPL_TAG          27:23
`define CPL_STATUS       22:20
`define CPL_SR           19:12

// Read header word fields
`define RDH_OWNER        31:30
`define RDH_DIE          29:26
`define RDH_TAG          25:21
`define RDH_CW           20:15
`define RDH_UNCORRECTABLE 14
`define RDH_ERASED       13
`define RDH_CORRECTED    12:8

// Owners
`define OWNER_STRIPER    2'd0
`define OWNER_PLAYBACK   2'd1
`define OWNER_INDEX      2'd2
`define OWNER_HOST       2'd3

// NAND status register bits
`define SR_FAIL          0
`define SR_FAILC         1
`define SR_ARDY          5
`define SR_RDY           6
`define SR_WP_N          7

// Geometry
`define CODEWORD_BYTES   551
`define CODEWORDS_PER_PAGE 32
`define CODEWORDS_PER_UNIT 64
`define UNIT_WORDS       8192
`define FRAME_WORDS      512
`define FRAMES_PER_UNIT  16
`define SLOT_COUNT       16
`define POOL_READ_LATENCY 6
`define MARKER_COLUMN    16384
`define MARKER_SWAP_COLUMN 17632
`define PAGE_BYTES       18592
`define FIRST_DATA_BLOCK_PAIR 4

`endif
