// CRC step copies, rev B and the grade

`ifndef CRC_COPIES_SVH
`define CRC_COPIES_SVH

`define CRC_COPIES \
  ntx_crc_revb revb ( \
    .clock   (clock), \
    .scan_en (scan_en), \
    .valid   (valid), \
    .head    (head), \
    .length  (length), \
    .flit    (flit), \
    .crc     (revb_crc) \
  ); \
  ntx_crc_grade grade ( \
    .clock   (clock), \
    .scan_en (scan_en), \
    .valid   (valid), \
    .head    (head), \
    .length  (length), \
    .flit    (flit), \
    .crc     (grade_crc) \
  );

`endif
