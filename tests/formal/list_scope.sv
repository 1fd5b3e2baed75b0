// List reader

module list_scope (
  input  logic        clk,
  input  logic        clear,
  input  logic        reset,

  input  logic        list_valid,
  output logic        list_ready,
  input  logic [63:0] list_data,
  input  logic        list_stop,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,

  output logic [63:0] prefetch_word0,
  output logic [63:0] prefetch_word1,
  output logic [21:0] prefetch_conflict0,
  output logic [21:0] prefetch_conflict1,
  output logic [1:0]  prefetch_write_pointer,
  input  logic [1:0]  prefetch_read_pointer,

  output logic        empty,
  output logic        word_accepted
);

  bevp_list u_list (
    .clk                    (clk),
    .clear                  (clear),
    .reset                  (reset),
    .list_valid             (list_valid),
    .list_ready             (list_ready),
    .list_data              (list_data),
    .list_stop              (list_stop),
    .ram_enable             (ram_enable),
    .ram_write              (ram_write),
    .ram_address            (ram_address),
    .ram_write_data         (ram_write_data),
    .ram_read_data          (ram_read_data),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (prefetch_read_pointer),
    .empty                  (empty),
    .word_accepted          (word_accepted)
  );

endmodule
