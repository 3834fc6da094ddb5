VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffn_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107082 255690 ) ;
ROW ROW_0 asap7sc7p5t 19440 540 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_942 asap7sc7p5t 540 254880 N DO 1963 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_weight_banks/gen_up_bank_0/u_macro fakeram_256x64 + PLACED ( 540 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_up_bank_1/u_macro fakeram_256x64 + PLACED ( 540 44820 ) FN + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_up_bank_2/u_macro fakeram_256x64 + PLACED ( 540 88830 ) FN + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_up_bank_3/u_macro fakeram_256x64 + PLACED ( 540 132840 ) FN + HALO 2160 2160 2160 2160 ;
    - u_hidden_store/gen_hidden_0/u_regfile/u_macro fakeregfile_64x64 + PLACED ( 540 177120 ) FN + HALO 2160 2160 2160 2160 ;
    - u_hidden_store/gen_hidden_1/u_regfile/u_macro fakeregfile_64x64 + PLACED ( 540 207360 ) FN + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_0/gen_bank_0/u_macro fakeregfile_64x64 + PLACED ( 24516 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_0/gen_bank_1/u_macro fakeregfile_64x64 + PLACED ( 35046 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_0/gen_bank_2/u_macro fakeregfile_64x64 + PLACED ( 45576 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_0/gen_bank_3/u_macro fakeregfile_64x64 + PLACED ( 56052 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_1/gen_bank_0/u_macro fakeregfile_64x64 + PLACED ( 66582 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_1/gen_bank_1/u_macro fakeregfile_64x64 + PLACED ( 77112 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_1/gen_bank_2/u_macro fakeregfile_64x64 + PLACED ( 87642 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_output_banks/gen_set_1/gen_bank_3/u_macro fakeregfile_64x64 + PLACED ( 98172 540 ) N + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_down_bank_0/u_macro fakeram_256x64 + PLACED ( 89802 30510 ) N + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_down_bank_1/u_macro fakeram_256x64 + PLACED ( 89802 74790 ) N + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_down_bank_2/u_macro fakeram_256x64 + PLACED ( 89802 118800 ) N + HALO 2160 2160 2160 2160 ;
    - u_weight_banks/gen_down_bank_3/u_macro fakeram_256x64 + PLACED ( 89802 163080 ) N + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 53540 255550 ) S ;
    - hid_data[0] + NET hid_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 20000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -5000 -144 ) ( 5000 144 ) + PLACED ( 5000 100000 ) N ;
END PINS
END DESIGN
