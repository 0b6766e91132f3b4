/^  type ("quad_data") {$/,/}/{
  s/bit_width : 597;/bit_width : 596;/
  s/bit_from : 596;/bit_from : 595;/
}
