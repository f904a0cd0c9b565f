`timescale 1ns/1ps

module tb_polar;

  localparam int C_NR = 1870;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         freeze = 1'b0;
  logic         job_start = 1'b0;
  logic         job_clear = 1'b0;
  logic [1:0]   job_type = '0;
  logic [2:0]   job_slot = '0;
  logic [6:0]   job_k = '0;
  logic [8:0]   job_table = '0;
  logic [23:0]  job_syndrome = '0;
  logic [9:0]   slot_lap_start = '0;
  logic [9:0]   slot_lap_length = '0;
  logic [9:0]   slot_fill_end = '0;

  logic         eng_done;
  logic [1:0]   eng_verdict;
  logic [1:0]   eng_path;
  logic [11:0]  eng_metric;
  logic [127:0] eng_payload;
  logic         eng_rd;
  logic         eng_wr;
  logic [8:0]   eng_addr;
  logic [63:0]  eng_wdata;
  logic [63:0]  eng_bm;
  logic [63:0]  eng_rdata;
  logic [3:0]   path_mem_men;
  logic [3:0]   path_mem_wen;
  logic [3:0]   path_mem_ren;
  logic [23:0]  path_mem_addr;
  logic [255:0] path_mem_din;
  logic [255:0] path_mem_bm;
  logic [255:0] path_mem_dout;

  always #4.069 clk = !clk;

  bcd_polar u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_rst_n      (rst_n),
    .scan_en         (1'b0),
    .freeze          (freeze),
    .job_start       (job_start),
    .job_type        (job_type),
    .job_slot        (job_slot),
    .job_k           (job_k),
    .job_table       (job_table),
    .job_syndrome    (job_syndrome),
    .slot_lap_start  (slot_lap_start),
    .slot_lap_length (slot_lap_length),
    .slot_fill_end   (slot_fill_end),
    .job_clear       (job_clear),
    .eng_done        (eng_done),
    .eng_verdict     (eng_verdict),
    .eng_path        (eng_path),
    .eng_metric      (eng_metric),
    .eng_payload     (eng_payload),
    .eng_rd          (eng_rd),
    .eng_wr          (eng_wr),
    .eng_addr        (eng_addr),
    .eng_wdata       (eng_wdata),
    .eng_bm          (eng_bm),
    .eng_rdata       (eng_rdata),
    .path_mem_men    (path_mem_men),
    .path_mem_wen    (path_mem_wen),
    .path_mem_ren    (path_mem_ren),
    .path_mem_addr   (path_mem_addr),
    .path_mem_din    (path_mem_din),
    .path_mem_bm     (path_mem_bm),
    .path_mem_dout   (path_mem_dout)
  );

  for (genvar m = 0; m < 4; m++) begin : g_mem
    bcd_sram_64x64 u_path_mem (
      .clk  (clk),
      .men  (path_mem_men[m]),
      .wen  (path_mem_wen[m]),
      .ren  (path_mem_ren[m]),
      .addr (path_mem_addr[6*m +: 6]),
      .din  (path_mem_din[64*m +: 64]),
      .bm   (path_mem_bm[64*m +: 64]),
      .dout (path_mem_dout[64*m +: 64])
    );
  end

  // bank behind the request port: a frozen edge belongs to a steal, which
  // replaces the macro output, so the port keeps a capture and a hold register
  logic [63:0] bank [512];
  logic [63:0] macro_out;
  logic [63:0] capture;
  logic [63:0] hold;
  logic        read_done;
  logic        last_frozen;

  always_ff @(posedge clk) begin
    if (freeze)
      macro_out <= {$urandom, $urandom};
    else if (eng_rd)
      macro_out <= bank[eng_addr];
    read_done <= !freeze && eng_rd;
    if (read_done)
      capture <= macro_out;
    if (freeze && !last_frozen)
      hold <= capture;
    last_frozen <= freeze;
  end

  assign eng_rdata = last_frozen ? hold : capture;

  // freeze source, never high in a start or clear cycle
  int  freeze_percent = 0;
  logic freeze_block = 1'b0;

  always_ff @(posedge clk)
    freeze <= !freeze_block && ($urandom_range(99) < freeze_percent);

  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] want, input int index);
    if (got !== want) begin
      $display("case %0d: %s %h, expected %h", index, what, got, want);
      errors++;
    end
  endtask

  task automatic run_case(input int fd, input int index, input int percent);
    int type_value, k, lap_start, lap_length, fill_end, verdict, path, metric, count, n;
    logic [23:0] syndrome;
    logic [63:0] word;
    logic [63:0] payload [2];
    int slot, table_base, length, frozen;
    logic was_frozen;

    int errors_before;
    errors_before = errors;
    n = $fscanf(fd, "%d %d %h %d %d %d %d %d %d", type_value, k, syndrome, lap_start,
                lap_length, fill_end, verdict, path, metric);
    slot = $urandom_range(7);
    table_base = 256 + $urandom_range(199);
    for (int w = 0; w < 512; w++)
      bank[w] = {$urandom, $urandom};
    for (int w = 0; w < 64; w++) begin
      n = $fscanf(fd, "%h", word);
      bank[64 * (slot % 4) + w] = word;
    end
    n = $fscanf(fd, "%d", count);
    for (int j = 0; j < count; j++) begin
      n = $fscanf(fd, "%h", word);
      bank[(table_base + j) % 512] = word;
    end
    n = $fscanf(fd, "%h", payload[0]);
    n = $fscanf(fd, "%h", payload[1]);

    freeze_percent = percent;
    @(negedge clk);
    freeze_block = 1'b1;
    @(negedge clk);
    @(negedge clk);
    job_type <= 2'(type_value);
    job_slot <= 3'(slot);
    job_k <= 7'(k);
    job_table <= 9'(table_base);
    job_syndrome <= syndrome;
    slot_lap_start <= 10'(lap_start);
    slot_lap_length <= 10'(lap_length);
    slot_fill_end <= 10'(fill_end);
    job_start <= 1'b1;
    @(posedge clk);
    @(negedge clk);
    job_start <= 1'b0;
    freeze_block <= 1'b0;
    length = 0;
    frozen = 0;
    do begin
      was_frozen = freeze;
      @(posedge clk);
      @(negedge clk);
      if (was_frozen)
        frozen++;
      else
        length++;
      if (length > 4000) begin
        $display("case %0d: no result", index);
        $fatal(1);
      end
    end while (!eng_done);
    check("verdict", 128'(eng_verdict), 128'(verdict), index);
    check("path", 128'(eng_path), 128'(path), index);
    check("metric", 128'(eng_metric), 128'(metric), index);
    check("payload", eng_payload, {payload[1], payload[0]}, index);
    check("length", 128'(length), 128'(C_NR + k), index);
    $display("case %0d K %0d freeze %0d%%: verdict %0d path %0d metric %0d length %0d (%0d frozen)",
             index, k, percent, eng_verdict, eng_path, eng_metric, length, frozen);

    // result held until the clear, then every output back to 0
    repeat ($urandom_range(5)) @(negedge clk);
    @(negedge clk);
    freeze_block <= 1'b1;
    @(negedge clk);
    @(negedge clk);
    job_clear <= 1'b1;
    @(negedge clk);
    job_clear <= 1'b0;
    freeze_block <= 1'b0;
    check("idle outputs", 128'({eng_done, eng_verdict, eng_path, eng_metric, eng_rd, eng_wr, eng_addr}), '0, index);
    check("idle payload", eng_payload, '0, index);
    if (errors == errors_before)
      passed++;
    else
      failed++;
  endtask

  initial begin
    string file;
    int fd, cases, n, percent;
    if (!$value$plusargs("cases=%s", file))
      file = "cases.hex";
    if (!$value$plusargs("freeze=%d", percent))
      percent = 0;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $display("cannot open %s", file);
      $fatal(1);
    end
    n = $fscanf(fd, "%d", cases);
    if (n != 1)
      cases = 0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < cases; i++)
      run_case(fd, i, percent);
    $fclose(fd);
    if (cases == 0)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
