// ---------------------------------------------------------------------------
// xdb_apb_slave.sv  APB3 slave and request side of the handshake
// ---------------------------------------------------------------------------

module xdb_apb_slave (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  input  logic        ack,
  input  logic        core_up,
  input  logic [31:0] read_data,
  output logic [11:2] held_word,
  output logic        held_write,
  output logic [3:0]  held_ports,
  output logic [3:0]  held_target,
  output logic [7:0]  held_index,
  output logic [63:0] held_table_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:2] WORD_ID     = 10'h000;
  localparam logic [11:2] WORD_STATUS = 10'h001;
  localparam logic [11:2] WORD_DATA0  = 10'h002;
  localparam logic [11:2] WORD_DATA1  = 10'h003;
  localparam logic [11:2] WORD_TABLE  = 10'h004;
  localparam logic [11:2] WORD_CLEAR  = 10'h005;
  localparam logic [11:8] EVENT_PAGE  = 4'h1;
  localparam logic [11:6] ERROR_BLOCK = 6'h08;
  localparam logic [31:0] ID_VALUE    = 32'h5844_4201;

  logic [11:2] apb_word;
  logic        aligned;
  logic        ack_sync;
  logic        core_up_sync;
  logic [31:0] data0;
  logic [31:0] data1;
  logic        busy;
  logic        begin_transfer;
  logic        idle;
  logic        core_access;
  logic        error_word;
  logic        open_core;
  logic        withdraw;
  logic        complete;
  logic [31:0] local_data;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core domain
  // ---------------------------------------------------------------------------

  xdb_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  xdb_sync #(.WIDTH(1)) u_core_up_sync (
    .clk (pclk),
    .d   (core_up),
    .q   (core_up_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // An address that is not aligned to 4 is unlisted
  assign apb_word = apb_paddr[11:2];
  assign aligned  = (apb_paddr[1:0] == 2'b00);

  // The fourth word of each port's error block is unlisted
  assign error_word  = (apb_word[11:6] == ERROR_BLOCK) && (apb_word[3:2] != 2'b11);

  assign core_access = aligned
                     & ((apb_word == WORD_TABLE)
                     |  (apb_word == WORD_CLEAR)
                     |  (apb_word[11:8] == EVENT_PAGE)
                     |  error_word);

  always_comb begin
    local_data = 32'd0;
    if (aligned) begin
      case (apb_word)
        WORD_ID:     local_data = ID_VALUE;
        WORD_STATUS: local_data = {31'd0, core_up_sync};
        WORD_DATA0:  local_data = data0;
        WORD_DATA1:  local_data = data1;
        default:     local_data = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  // A transfer normally begins in its setup phase. One whose setup phase fell
  // inside the release of the APB reset begins in its access phase instead,
  // so an access in the first cycle after a reset still completes.
  assign idle           = !busy & !apb_pready;
  assign begin_transfer = idle & apb_psel;
  assign open_core      = begin_transfer & core_access;
  assign complete       = busy & request & ack_sync;
  assign withdraw       = busy & !core_up_sync;

  // An acknowledge wins over a falling core_up, because the core performed
  // the access before its reset. Only an access that was never acknowledged
  // ends with an error.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      busy        <= 1'b0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      if (apb_pready) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end else if (begin_transfer && !core_access) begin
        apb_pready  <= 1'b1;
        apb_prdata  <= local_data;
      end else if (open_core && !core_up_sync) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (open_core) begin
        busy        <= 1'b1;
      end else if (complete) begin
        busy        <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_prdata  <= read_data;
      end else if (withdraw) begin
        busy        <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (busy && !request && !ack_sync) begin
        request     <= 1'b1;
      end
    end
  end

  // Request only inside a core access, held access loaded only while it is low
  always_ff @(posedge pclk) begin
    if (reset_n) begin
      a_request_busy: assert (!request || busy);
      a_held_quiet:   assert (!(open_core && request));
    end
  end

  // ---------------------------------------------------------------------------
  // Table data registers
  // ---------------------------------------------------------------------------

  // The APB reset clears them only while apb_psel is 0: an access that the
  // master keeps open across the reset runs again with the data it began with
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      if (!apb_psel) begin
        data0 <= 32'd0;
        data1 <= 32'd0;
      end
    end else if (apb_pready && apb_psel && apb_penable && apb_pwrite && aligned) begin
      if (apb_word == WORD_DATA0) begin
        data0 <= apb_pwdata;
      end
      if (apb_word == WORD_DATA1) begin
        data1 <= apb_pwdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held access
  // ---------------------------------------------------------------------------

  // No reset: the held access changes only while the request is low, so an
  // APB reset in mid-write leaves the core either all of it or none of it.
  always_ff @(posedge pclk) begin
    if (open_core && !request) begin
      held_word       <= apb_word;
      held_write      <= apb_pwrite;
      held_ports      <= apb_pwdata[3:0];
      held_target     <= apb_pwdata[11:8];
      held_index      <= apb_pwdata[23:16];
      held_table_data <= {data1, data0};
    end
  end

endmodule
