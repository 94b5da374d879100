// Holbeach-ATC shared types and encodings
package atc_pkg;

  // Sizes
  localparam int PASID_W = 20;
  localparam int FUNC_W = 8;
  localparam int LKP_ID_W = 8;
  localparam int VPAGE_W = 45;          // untranslated page, address bits [56:12]
  localparam int PPAGE_W = 52;          // translated page, address bits [63:12]
  localparam int HANDLE_W = 7;
  localparam int HANDLES = 128;
  localparam int TDI_W = 4;
  localparam int TDIS = 16;
  localparam int EPOCH_W = 4;
  localparam int STREAM_W = 8;
  localparam int SUBSTREAM_W = 3;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int WAYS = 4;
  localparam int OST_ENTRIES = 128;
  localparam int OST_INDEX_W = 7;
  localparam int GEN_W = 7;
  localparam int TAG_W = 14;            // {generation, OST index}
  localparam int REPLAY_DEPTH = 64;
  localparam int INVQ_DEPTH = 8;
  localparam int ITAG_W = 5;

  // Lookup access type, lkpN_req_access
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_EXEC = 1;
  localparam int ACCESS_PRIV = 2;

  // Lookup response status, lkpN_rsp_status
  typedef enum logic [2:0] {
    STATUS_OK = 3'd0,
    STATUS_NO_PERMISSION = 3'd1,
    STATUS_NO_BINDING = 3'd2,
    STATUS_NOT_RUN = 3'd3,
    STATUS_COMPLETION_ERROR = 3'd4,
    STATUS_TIMEOUT = 3'd5,
    STATUS_REBOUND = 3'd6
  } status_t;

  // Page sizes held in a tag
  typedef enum logic [1:0] {
    SIZE_4K = 2'd0,
    SIZE_2M = 2'd1,
    SIZE_1G = 2'd2
  } page_size_t;

  // Permission bits held in a tag
  localparam int PERM_READ = 0;
  localparam int PERM_WRITE = 1;
  localparam int PERM_EXEC = 2;
  localparam int PERM_PRIV = 3;

  // IDE sub-streams
  localparam logic [2:0] SUBSTREAM_POSTED = 3'd0;
  localparam logic [2:0] SUBSTREAM_NON_POSTED = 3'd1;
  localparam logic [2:0] SUBSTREAM_COMPLETION = 3'd2;

  // TLP beat kinds, data[7:0]
  localparam logic [7:0] KIND_TRANSLATION_REQUEST = 8'h01;
  localparam logic [7:0] KIND_INVALIDATE_COMPLETION = 8'h02;
  localparam logic [7:0] KIND_TRANSLATION_COMPLETION = 8'h11;
  localparam logic [7:0] KIND_INVALIDATE_REQUEST = 8'h12;

  // PCIe completion status codes
  localparam logic [2:0] CPL_SUCCESS = 3'b000;
  localparam logic [2:0] CPL_UNSUPPORTED = 3'b001;
  localparam logic [2:0] CPL_ABORT = 3'b100;

  // Security port operations, sec_req_op
  localparam logic [1:0] SEC_ENTER_RUN = 2'd0;
  localparam logic [1:0] SEC_LEAVE_RUN = 2'd1;

endpackage
