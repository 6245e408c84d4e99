module reassembler_page_table #(
  parameter int PAGES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // select stage of the context pipeline
  input  logic [1:0]  query_bus,
  input  logic [23:0] page_quota,
  output logic        quota_ok,
  output logic        page_available,
  output logic [4:0]  free_page,

  // update stage
  input  logic        alloc_valid,
  input  logic [4:0]  alloc_page,
  input  logic [6:0]  alloc_owner,
  input  logic [2:0]  alloc_fragment,
  input  logic        free_valid,
  input  logic [6:0]  free_owner,

  // transmit readout
  input  logic [6:0]  lookup_owner,
  input  logic [2:0]  lookup_fragment,
  output logic        lookup_hit,
  output logic [4:0]  lookup_page
);

  logic [PAGES-1:0] allocated;
  logic [6:0]       owner    [PAGES];
  logic [2:0]       fragment [PAGES];

  // pages held by the queried bus
  logic [PAGES-1:0] bus_held;
  logic [5:0]       held_count;
  logic [5:0]       quota;

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      bus_held[p] = allocated[p] && (owner[p][6:5] == query_bus);
    end
  end

  always_comb begin
    held_count = '0;
    for (int p = 0; p < PAGES; p++) begin
      held_count = held_count + {5'd0, bus_held[p]};
    end
  end

  assign quota = page_quota[6 * query_bus +: 6];
  assign quota_ok = held_count < quota;

  // lowest free page
  always_comb begin
    page_available = 1'b0;
    free_page = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (!allocated[p]) begin
        page_available = 1'b1;
        free_page = 5'(p);
      end
    end
  end

  // page of one fragment of a frame
  always_comb begin
    lookup_hit = 1'b0;
    lookup_page = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (allocated[p] && owner[p] == lookup_owner && fragment[p] == lookup_fragment) begin
        lookup_hit = 1'b1;
        lookup_page = lookup_page | 5'(p);
      end
    end
  end

  // allocate and free by owner in the same cycle; the allocated page was free at the
  // cycle's start, so the owner compare never clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (alloc_valid && alloc_page == 5'(p)) begin
          allocated[p] <= 1'b1;
        end else if (free_valid && owner[p] == free_owner) begin
          allocated[p] <= 1'b0;
        end
      end
    end
  end

  // owner of each page, written when the page is allocated
  for (genvar page = 0; page < PAGES; page++) begin : g_page
    logic       page_clk;
    logic [6:0] page_owner;
    logic [2:0] page_fragment;

    clock_gate u_page_gate (
      .clk         (clk),
      .enable      (!rst_n || (alloc_valid && alloc_page == 5'(page))),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      if (!rst_n) begin
        page_owner <= '0;
        page_fragment <= '0;
      end else begin
        page_owner <= alloc_owner;
        page_fragment <= alloc_fragment;
      end
    end

    assign owner[page] = page_owner;
    assign fragment[page] = page_fragment;
  end

endmodule
