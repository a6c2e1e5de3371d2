VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN greigite_bdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 200000 ) ;
DIEAREA ( 0 0 ) ( 280000 200000 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1080 N DO 5145 BY 1 STEP 54 0 ;
ROW ROW_488_1 asap7sc7p5t 1080 132570 FS DO 5145 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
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
    - tap[2].ram/macro fakeram7_64x256 + FIXED ( 192410 151920 ) N ;
    - tap[3].ram/macro fakeram7_64x256 + FIXED ( 245660 151920 ) N ;
END COMPONENTS
NETS 1 ;
    - tap_clock ( tap[0].ram/macro clk ) ( tap[1].ram/macro clk ) + USE SIGNAL
      + ROUTED M4 ( 110000 160000 ) ( 160000 * ) ;
END NETS
END DESIGN
