VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greigite_bdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 200000 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1080 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_732_1 asap7sc7p5t 1080 198450 FS DO 5145 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - burst[0].ram/macro fakeram_256x128 + FIXED ( 65150 1104 ) FN ;
    - burst[1].ram/macro fakeram_256x128 + FIXED ( 101870 1104 ) N ;
    - burst[2].ram/macro fakeram_256x128 + FIXED ( 118590 1104 ) FN ;
    - burst[3].ram/macro fakeram_256x128 + FIXED ( 155310 1104 ) N ;
    - burst[4].ram/macro fakeram_256x128 + FIXED ( 172030 1104 ) FN ;
    - burst[5].ram/macro fakeram_256x128 + FIXED ( 208750 1104 ) N ;
    - burst[6].ram/macro fakeram_256x128 + FIXED ( 225470 1104 ) FN ;
    - burst[7].ram/macro fakeram_256x128 + FIXED ( 262190 1104 ) N ;
    - est[0].ram/macro fakeram7_128x64 + FIXED ( 18750 177120 ) N ;
    - est[1].ram/macro fakeram7_128x64 + FIXED ( 35470 177120 ) FN ;
    - est[2].ram/macro fakeram7_128x64 + FIXED ( 72190 177120 ) N ;
    - lane[0].eb/macro fakeregfile_32x46 + FIXED ( 1080 160032 ) FN ;
    - lane[1].eb/macro fakeregfile_32x46 + FIXED ( 1080 115008 ) FN ;
    - lane[2].eb/macro fakeregfile_32x46 + FIXED ( 1080 70032 ) FN ;
    - lane[3].eb/macro fakeregfile_32x46 + FIXED ( 1080 25008 ) FN ;
    - tap[0].ram/macro fakeram7_64x256 + FIXED ( 105910 151920 ) FN ;
    - tap[1].ram/macro fakeram7_64x256 + FIXED ( 159160 151920 ) N ;
    - tap[2].ram/macro fakeram7_64x256 + FIXED ( 192410 151920 ) S ;
    - tap[3].ram/macro fakeram7_64x256 + FIXED ( 245660 151920 ) N ;
    - spare_0_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 140000 100000 ) N ;
    - spare_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 141080 100000 ) N ;
    - spare_1_dffhqnx1_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 150000 100000 ) N ;
    - deskew/count_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 160000 100000 ) N ;
    - deskew/count_next NAND2x1_ASAP7_75t_L + PLACED ( 161080 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 99324 199958 ) N ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 42 187596 ) N ;
    - lane1_clk + NET lane1_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 42 142596 ) N ;
    - lane2_clk + NET lane2_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 279958 97596 ) N ;
    - lane3_clk + NET lane3_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 42 52596 ) N ;
    - plan_tvalid + NET plan_tvalid + DIRECTION INPUT + USE SIGNAL + PLACED ( 7932 199958 ) N ;
    - soft_tvalid + NET soft_tvalid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 279958 101532 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 5000 42 ) N ;
END PINS
NETS 2 ;
    - spare_0_lo_0 ( spare_0_tie_0 L ) ( spare_0_dffhqnx1_0 D ) ;
    - deskew/count_d ( deskew/count_next Y ) ( deskew/count_reg D ) ( spare_1_dffhqnx1_0 D ) ;
END NETS
END DESIGN
