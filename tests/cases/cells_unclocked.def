# -----------------------------------------------------------------------------
# cells_unclocked.def : a register clocked from an undriven buffer
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN mdu ;
UNITS DISTANCE MICRONS 2000 ;
COMPONENTS 2 ;
    - u_search_ctrl.state$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - clkbuf_leaf_0_core_clk sg13g2_buf_4 + PLACED ( 4000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - floating ( clkbuf_leaf_0_core_clk A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk X ) ( u_search_ctrl.state$_DFF_P_ CLK ) + USE CLOCK ;
    - state ( u_search_ctrl.state$_DFF_P_ Q ) ( PIN state ) + USE SIGNAL ;
END NETS
END DESIGN
