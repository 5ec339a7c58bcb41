# l2p floorplan with a rotated journal, a journal in the merge row's channel and an operation pin on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2p ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255744 159840 ) ;
ROW ROW_0 asap7sc7p5t 3456 2160 FS DO 4608 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 3456 157410 N DO 4608 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_cache.u_data0.u_macro fakeram_256x128 + FIXED ( 43470 73680 ) FN ;
    - u_cache.u_data1.u_macro fakeram_256x128 + FIXED ( 74230 73680 ) N ;
    - u_cache.u_data2.u_macro fakeram_256x128 + FIXED ( 90950 73680 ) FN ;
    - u_cache.u_data3.u_macro fakeram_256x128 + FIXED ( 121710 73680 ) N ;
    - u_cache.u_tag0.u_macro fakeram_256x64 + FIXED ( 138430 115680 ) FN ;
    - u_cache.u_tag1.u_macro fakeram_256x64 + FIXED ( 138430 73680 ) FN ;
    - u_merge.u_bitmap3.u_macro fakeram7_256x34 + FIXED ( 243358 2160 ) N ;
    - u_merge.u_record3.u_macro fakeram_256x64 + FIXED ( 212598 2160 ) FN ;
    - u_merge.u_bitmap2.u_macro fakeram7_256x34 + FIXED ( 203668 2160 ) N ;
    - u_merge.u_record2.u_macro fakeram_256x64 + FIXED ( 172908 2160 ) FN ;
    - u_merge.u_bitmap1.u_macro fakeram7_256x34 + FIXED ( 163978 2160 ) N ;
    - u_merge.u_record1.u_macro fakeram_256x64 + FIXED ( 133218 2160 ) FN ;
    - u_merge.u_bitmap0.u_macro fakeram7_256x34 + FIXED ( 124288 2160 ) N ;
    - u_merge.u_record0.u_macro fakeram_256x64 + FIXED ( 93528 2160 ) FN ;
    - u_commit.u_cpl_journal.u_macro fakeregfile_128x64 + FIXED ( 243928 49160 ) N ;
    - u_commit.u_wt_journal.u_macro fakeregfile_128x64 + FIXED ( 218688 117680 ) W ;
END COMPONENTS
PINS 6 ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 23456 159840 ) S ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 0 32160 ) E ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 203456 159840 ) S ;
    - fbe_req_valid + NET fbe_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 255744 122160 ) W ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 63456 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 83456 0 ) N ;
END PINS
NETS 6 ;
    - op_valid ( PIN op_valid ) ;
    - rsp_valid ( PIN rsp_valid ) ;
    - axi_arvalid ( PIN axi_arvalid ) ;
    - fbe_req_valid ( PIN fbe_req_valid ) ;
    - rst_n ( PIN rst_n ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
