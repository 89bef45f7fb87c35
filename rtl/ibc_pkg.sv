// Shared types of the intra block copy search array.
package ibc_pkg;

  // SEARCH COMMAND
  typedef struct packed {
    logic [9:0]  reserved;
    logic        new_ctu;    // the block starts a new CTU
    logic        new_slice;
    logic [7:0]  wf_lim;     // signed, last relative column a candidate may cover
    logic [7:0]  lambda;     // unsigned Q4.4
    logic [7:0]  pred_y;     // signed
    logic [7:0]  pred_x;     // signed
    logic [5:0]  ctu_y;
    logic [5:0]  ctu_x;
    logic [2:0]  by;
    logic [2:0]  bx;
    logic [1:0]  tag;
  } cmd_t;

  // REGISTER COPY
  typedef struct packed {
    logic        rate_en;
    logic        left_en;
    logic [7:0]  win_x;      // signed
    logic [7:0]  win_y;      // signed
    logic [6:0]  win_w_m1;
    logic [5:0]  win_h_m1;
    logic [12:0] pic_w;
    logic [12:0] pic_h;
    logic [63:0] tile_col;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    rate_en:  1'b1,
    left_en:  1'b1,
    win_x:    8'hC0,
    win_y:    8'hF8,
    win_w_m1: 7'd63,
    win_h_m1: 6'd15,
    pic_w:    13'd1920,
    pic_h:    13'd1080,
    tile_col: 64'd0
  };

  // STATUS COUNTS
  typedef struct packed {
    logic [15:0] ctus_discarded;
    logic [15:0] rows_dropped;
    logic [15:0] blocks_done;
  } counts_t;

  // SEARCH LOAD OF THE LAST COMPLETED CTU
  typedef struct packed {
    logic [15:0] held;       // cycles with the read held for a row write
    logic [15:0] busy;       // cycles with a block's reads in progress
  } load_t;

  typedef struct packed {
    load_t       load;
    logic [15:0] ctus_discarded;
    logic [15:0] rows_dropped;
    logic [15:0] blocks_done;
  } status_t;

endpackage
