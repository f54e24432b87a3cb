VERSION 5.8 ;
DESIGN rosario_quad ;
COMPONENTS 4 ;
    - hold1 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - u_logic sg13g2_buf_1 + PLACED ( 1920 0 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 3840 0 ) N ;
    - u_bank RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
