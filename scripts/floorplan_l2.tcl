# =============================================================================
# floorplan_l2.tcl : floorplan check targets of Siaya-COT L2
# =============================================================================

set core_outline         {1.08 1.08 159.192 114.48}
set die_outline          {0 0 160.272 115.56}
set macro_count          7
set pin_groups {
    s_axis  s_axis_*  west  75  24.156
    tim     tim_*     west   7  38.556
    drs     drs_*     west  34  40.812
    m_axis  m_axis_*  east  67  43.500
}
