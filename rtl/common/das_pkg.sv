// Types and constants of the band and top units
package das_pkg;

  // Compensation filter length, chosen at the first synthesis to bring das_band nearest its planned size
  localparam int COMP_TAPS = 15;

  // Types that carry a bin number or count, sized by the product's bin width: 11 bits for
  // 2,048 bins, 12 bits for 4,096. A unit takes them as bin_types#(BIN_W)::NAME.
  virtual class bin_types #(
    parameter int BIN_W = 11
  );

    // Tag of one sample pair, from the input registers through the CIC
    typedef struct packed {
      logic             restart;
      logic             shot_start;
      logic             take;
      logic             take_odd;
      logic             bin_valid;
      logic [BIN_W-1:0] bin;
      logic             pre_first;
      logic             shot_switch;
    } pair_tag_t;

    // Tag of one decimated sample, from the CIC to the phase unit
    typedef struct packed {
      logic             restart;
      logic             bin_valid;
      logic [BIN_W-1:0] bin;
      logic             pre_first;
      logic             shot_switch;
    } dec_tag_t;

    // Band configuration, as committed into the core
    typedef struct packed {
      logic [31:0]    freq;
      logic [15:0]    range_zero;
      logic [BIN_W:0] n_bins;
      logic           enable;
    } band_cfg_t;

  endclass

  // Ring frames
  localparam logic [2:0] RING_TARGET_ALL = 3'd7;
  localparam logic [6:0] REG_COMMIT = 7'h7f;

  // Band registers
  localparam logic [6:0] BAND_NCO_FREQ = 7'h00;
  localparam logic [6:0] BAND_RANGE_ZERO = 7'h01;
  localparam logic [6:0] BAND_N_BINS = 7'h02;
  localparam logic [6:0] BAND_CONTROL = 7'h03;
  localparam logic [6:0] BAND_STATUS = 7'h04;

endpackage
