MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1
MACRO sg13g2_fill_8
  CLASS CORE SPACER ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_fill_8
