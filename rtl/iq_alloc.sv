module iq_alloc
  import iq_pkg::*;
(
  input  logic               wr_valid,
  input  logic [ENTRIES-1:0] valid,
  output logic [ENTRIES-1:0] write,
  output logic [ENTRY_W-1:0] write_entry
);

  logic [HALF_ENTRIES-1:0] free_low;
  logic [HALF_ENTRIES-1:0] free_high;
  logic [HALF_W:0]         count_low;
  logic [HALF_W:0]         count_high;
  logic                    pick_high;
  logic [HALF_ENTRIES-1:0] first_low;
  logic [HALF_ENTRIES-1:0] first_high;
  logic [ENTRIES-1:0]      target;

  assign free_low = ~valid[HALF_ENTRIES-1:0];
  assign free_high = ~valid[ENTRIES-1:HALF_ENTRIES];

  // free entries per half
  always_comb begin
    count_low = '0;
    count_high = '0;
    for (int i = 0; i < HALF_ENTRIES; i++) begin
      count_low = count_low + (HALF_W + 1)'(free_low[i]);
      count_high = count_high + (HALF_W + 1)'(free_high[i]);
    end
  end

  assign pick_high = count_high > count_low;

  // lowest free index of each half
  always_comb begin
    for (int i = 0; i < HALF_ENTRIES; i++) begin
      first_low[i] = free_low[i] & ~|(free_low & HALF_ENTRIES'((32'd1 << i) - 32'd1));
      first_high[i] = free_high[i] & ~|(free_high & HALF_ENTRIES'((32'd1 << i) - 32'd1));
    end
  end

  assign target = pick_high ? {first_high, {HALF_ENTRIES{1'b0}}} : {{HALF_ENTRIES{1'b0}}, first_low};
  assign write = target & {ENTRIES{wr_valid}};

  // macro address
  always_comb begin
    write_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      write_entry = write_entry | (target[i] ? ENTRY_W'(i) : '0);
    end
  end

endmodule
