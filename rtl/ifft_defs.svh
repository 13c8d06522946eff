// -----------------------------------------------------------------------------
// ifft_defs.svh   Command and descriptor bus field positions
// -----------------------------------------------------------------------------

`ifndef IFFT_DEFS_SVH
`define IFFT_DEFS_SVH

// -----------------------------------------------------------------------------
// Command bus (travels with each symbol)
// -----------------------------------------------------------------------------

`define CMD_SLOT              2:0
`define CMD_SYMBOL            7:3
`define CMD_SIZE              8
`define CMD_ACTIVE            20:9
`define CMD_LTE_DC            21
`define CMD_CP_LEN            31:22
`define CMD_SCALING           43:32
`define CMD_RAMP_STEP         75:44
`define CMD_PRECOMP           107:76
`define CMD_RECEIVED          120:108
`define CMD_ZERO              121
`define CMD_FILLER            122
`define CMD_RESERVED          125:123
`define CMD_WIDTH             126

// -----------------------------------------------------------------------------
// Descriptor bus (ring node to scheduler)
// -----------------------------------------------------------------------------

// slot c occupies desc_flat[`DESC_SLOT_BITS*c +: `DESC_SLOT_BITS]
`define DESC_SLOT_BITS        160
`define DESC_SLOTS            8

// fields within one slot
`define DESC_ENABLE           0
`define DESC_STREAM           1
`define DESC_SIZE             2
`define DESC_LTE_DC           3
`define DESC_SYMBOLS_PER_HALF 8:4
`define DESC_ACTIVE_COUNT     20:9
`define DESC_CP_NORMAL        30:21
`define DESC_CP_LONG          40:31
`define DESC_SCALING          52:41
`define DESC_RAMP_STEP        84:53
`define DESC_PHASE_INC        116:85
`define DESC_USED_BITS        117

// whole bus
`define DESC_FLUSH_TIMEOUT    1295:1280
`define DESC_WIDTH            1296

`endif
