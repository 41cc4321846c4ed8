// MAC array pipeline types
package corvo_array_pkg;

  // operation kinds in the lane pipeline
  typedef enum logic [1:0] {
    KIND_ACCUMULATE = 2'd0,
    KIND_DIAGONAL = 2'd1,
    KIND_COLUMN = 2'd2,
    KIND_PASS = 2'd3
  } op_kind_t;

  // fields shared by every lane of one pipeline cycle
  typedef struct packed {
    logic       valid;
    op_kind_t   kind;
    logic [4:0] matrix;
    logic [7:0] base;
    logic       first_update;
    logic       update_start;
    logic       slot;
    logic [4:0] exponent;
    logic [3:0] user;
    logic       run;
    logic       pass_last;
    logic       pass_end;
  } array_tag_t;

endpackage
