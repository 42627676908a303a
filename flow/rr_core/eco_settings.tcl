# ============================================================================
# eco_settings.tcl : release 1.1 ECO values by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Start and patch
# ----------------------------------------------------------------------------
set eco_start_dir   build/rr_core/layout
set eco_cell_list   build/eco/patch/cells.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Strobe cells gather at the port registers, count cells at the read data
# register of the register block, and the write refusal at the AHB slave's
# state register.
set strobe_anchor   {u_output_unit.port_data*}
set count_anchor    {u_host.u_register_block.response_read_data*}
set write_anchor    {u_host.u_ahb_slave.slave_state*}
set place_rounds    8

# Legalization moves a new cell this far at most (um, x and y).
set eco_displacement {200 40}

# Inputs that the patch reads from port paths or long trees get a tap buffer
# beside their driver, so that the 1.0 paths see one small pin and no new
# wire. The first routes put the port registers' outputs 110 ps later when
# the patch's gates were wired to them directly.
#                       module              port pattern        master
set tapped_inputs {
                        {rr_clip_strobe_eco  port_valid_n        BUFx2_ASAP7_75t_L}
                        {rr_clip_strobe_eco  port_data_n*        BUFx2_ASAP7_75t_L}
                        {rr_clip_strobe_eco  out_ready           BUFx2_ASAP7_75t_L}
                        {rr_clip_count_eco   core_reset_active   BUFx4_ASAP7_75t_L}
                        {rr_clip_write_eco   hresetn             BUFx2_ASAP7_75t_L}
}

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------
# Only the patch's own cells and nets may be sized or buffered. Its paths
# are repaired to the top's setup margin.
set eco_setup_margin 25

# ----------------------------------------------------------------------------
# Strobe repeaters
# ----------------------------------------------------------------------------
# The strobes follow run_done, which leaves the output unit at the same edge
# and reaches the register block through a chain of buffers. A repeater
# stands every step along that route.
set route_register  {u_output_unit.run_done*}
set route_end_scope u_host.u_register_block.
set repeater_master BUFx6f_ASAP7_75t_L
set repeater_step   60.0

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------
# New flops take the nearest leaf of the ungated core_clk tree that has room.
set clock_leaf_limit 26
