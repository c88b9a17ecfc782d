# deliberate bad input: the dc_* pins are on the east edge, but dc_inv_credit stands between
# dc_inv_addr[0] and dc_inv_addr[1], dc_note_fill has no DIRECTION, dc_note_addr[2] and [1] are
# swapped and dc_note_addr[3] is beside the lower slice row
VERSION 5.8 ;
DESIGN rpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 674192 371960 ) ;
COMPONENTS 8 ;
    - u_slice0 rpm_slice + FIXED ( 19872 191970 ) N ;
    - u_slice1 rpm_slice + FIXED ( 186192 191970 ) N ;
    - u_slice2 rpm_slice + FIXED ( 352512 191970 ) N ;
    - u_slice3 rpm_slice + FIXED ( 518832 191970 ) N ;
    - u_slice4 rpm_slice + FIXED ( 19872 25110 ) N ;
    - u_slice5 rpm_slice + FIXED ( 186192 25110 ) N ;
    - u_slice6 rpm_slice + FIXED ( 352512 25110 ) N ;
    - u_slice7 rpm_slice + FIXED ( 518832 25110 ) N ;
END COMPONENTS
PINS 16 ;
    - lk_req_valid[0] + NET lk_req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 42 ) + PLACED ( 300000 371918 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 42 12 ) + PLACED ( 42 300000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 42 12 ) + PLACED ( 42 186348 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 42 12 ) + PLACED ( 42 191916 ) N ;
    - dc_note_credit + NET dc_note_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 588 ) N ;
    - dc_inv_valid + NET dc_inv_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 828 ) N ;
    - dc_inv_addr[0] + NET dc_inv_addr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 1068 ) N ;
    - dc_inv_credit + NET dc_inv_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 1308 ) N ;
    - dc_inv_addr[1] + NET dc_inv_addr[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 1548 ) N ;
    - dc_inv_addr[2] + NET dc_inv_addr[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 1788 ) N ;
    - dc_note_valid + NET dc_note_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 2028 ) N ;
    - dc_note_fill + NET dc_note_fill + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 2268 ) N ;
    - dc_note_addr[0] + NET dc_note_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 2508 ) N ;
    - dc_note_addr[2] + NET dc_note_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 2748 ) N ;
    - dc_note_addr[1] + NET dc_note_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 2988 ) N ;
    - dc_note_addr[3] + NET dc_note_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 674092 30000 ) N ;
END PINS
END DESIGN
