// Store port copies for the miters

`ifndef PORT_COPY_SVH
`define PORT_COPY_SVH

// Core pins
`define PORT_CORE_INPUTS \
  input  logic        clock, \
  input  logic        reset, \
  input  logic        scan_en, \
  input  logic        core_valid, \
  input  logic [1:0]  core_op, \
  input  logic [2:0]  core_slot, \
  input  logic [2:0]  core_word, \
  input  logic [63:0] core_data

// Tracker answers
`define PORT_TRACKER_INPUTS \
  input  logic        write_allowed, \
  input  logic        op_error, \
  input  logic        return_valid, \
  input  logic [2:0]  return_slot

// Outputs by kind
`define PORT_OUTPUT_TYPES \
  typedef struct packed { \
    logic        core_credit; \
    logic        core_free_valid; \
    logic [2:0]  core_free_slot; \
    logic [2:0]  op_slot; \
    logic [2:0]  op_word; \
    logic        op_commit; \
    logic        op_squash; \
    logic        mask_valid; \
    logic [2:0]  mask_slot; \
    logic [2:0]  mask_word; \
    logic [15:0] request_banks; \
    logic        error; \
  } control_t; \
  typedef struct packed { \
    logic [63:0] request_data; \
    logic [1:0]  request_row; \
  } data_t;

// One copy on the miter's nets, with its outputs in a control and a data struct
`define PORT_COPY(unit, copy, control, data) \
  unit #( \
    .CORE           (CORE), \
    .SLOTS_PER_CORE (SLOTS_PER_CORE), \
    .PORT_CREDITS   (PORT_CREDITS) \
  ) copy ( \
    .clock           (clock), \
    .reset           (reset), \
    .scan_en         (scan_en), \
    .core_valid      (core_valid), \
    .core_op         (core_op), \
    .core_slot       (core_slot), \
    .core_word       (core_word), \
    .core_data       (core_data), \
    .core_credit     (control.core_credit), \
    .core_free_valid (control.core_free_valid), \
    .core_free_slot  (control.core_free_slot), \
    .op_slot         (control.op_slot), \
    .op_word         (control.op_word), \
    .op_commit       (control.op_commit), \
    .op_squash       (control.op_squash), \
    .write_allowed   (write_allowed), \
    .op_error        (op_error), \
    .mask_valid      (control.mask_valid), \
    .mask_slot       (control.mask_slot), \
    .mask_word       (control.mask_word), \
    .return_valid    (return_valid), \
    .return_slot     (return_slot), \
    .request_banks   (control.request_banks), \
    .request_data    (data.request_data), \
    .request_row     (data.request_row), \
    .granted         (granted), \
    .error           (control.error) \
  );

`endif
