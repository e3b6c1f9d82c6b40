# -----------------------------------------------------------------------------
# cells_unpowered.def : a register missing from the power table
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN mdu ;
UNITS DISTANCE MICRONS 2000 ;
COMPONENTS 2 ;
    - u_search_ctrl.state$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_search_ctrl.done$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 4000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_search_ctrl.state$_DFF_P_ CLK ) ( u_search_ctrl.done$_DFF_P_ CLK ) + USE CLOCK ;
    - state ( u_search_ctrl.state$_DFF_P_ Q ) ( u_search_ctrl.done$_DFF_P_ D ) + USE SIGNAL ;
    - done ( u_search_ctrl.done$_DFF_P_ Q ) ( PIN done ) + USE SIGNAL ;
END NETS
END DESIGN
