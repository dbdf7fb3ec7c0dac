// Row staging in two 256x128 macros, four row slots of 64 words. A row beat
// writes its low half to A and its high half to B at the same address. In a
// phase-A pass, A is read in pass cycles m = 0 mod 4 and B in m = 2 mod 4,
// which fall on the even phase of the pair toggle, so body beats are written
// on the odd phase. Each read serves two pass cycles, four elements each.
module ing_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] beat_data,
  input  logic         row_beat,
  input  logic [5:0]   row_beat_index,
  input  logic [1:0]   receive_slot,

  input  logic         issue_valid,
  input  logic         issue_phase_a,
  input  logic [7:0]   issue_dim,
  input  logic [1:0]   issue_slot,

  output logic [63:0]  row_elem
);

  // Macro requests
  logic       read_low;
  logic       read_high;
  logic       read_any;
  logic [7:0] address;

  assign read_low = issue_valid && issue_phase_a && (issue_dim[1:0] == 2'd0);
  assign read_high = issue_valid && issue_phase_a && (issue_dim[1:0] == 2'd2);
  assign read_any = read_low || read_high;
  assign address = read_any ? {issue_slot, issue_dim[7:2]} : {receive_slot, row_beat_index};

  logic [127:0] low_data;
  logic [127:0] high_data;

  sge_ram_256x128 u_stage_low (
    .clk        (clk),
    .read       (read_low),
    .write      (row_beat),
    .address    (address),
    .write_data (beat_data[127:0]),
    .read_data  (low_data)
  );

  sge_ram_256x128 u_stage_high (
    .clk        (clk),
    .read       (read_high),
    .write      (row_beat),
    .address    (address),
    .write_data (beat_data[255:128]),
    .read_data  (high_data)
  );

  // Element select, three cycles after the request
  logic [2:0] select_valid;
  logic [1:0] select_dim [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 3'd0;
    end else begin
      select_valid <= {select_valid[1:0], issue_valid && issue_phase_a};
    end
  end

  always_ff @(posedge clk) begin
    select_dim[0] <= issue_dim[1:0];
    select_dim[1] <= select_dim[0];
    select_dim[2] <= select_dim[1];
  end

  logic [127:0] select_word;
  logic [63:0]  select_half;

  assign select_word = select_dim[2][1] ? high_data : low_data;
  assign select_half = select_dim[2][0] ? select_word[127:64] : select_word[63:0];

  always_ff @(posedge clk) begin
    row_elem <= select_valid[2] ? select_half : 64'd0;
  end

endmodule
