# Top: loads from the control domain into core registers that take them only in
# the core cycle after a control clock edge. Sourced by the layout constraints
# and by the functional mode.
#
# The tile parameters' shadows (fre_tile_params: shift vectors, GAIN, REPEATS)
# are clocked through a gate whose enable is shadow_load & ~ctrl_phase, and the
# weight commit's data and address registers (fre_weight_commit) through one
# whose enable is commit & ~ctrl_phase. ctrl_phase is high in each clk cycle
# that ends with a rising clk_ctrl edge (asserted in fre_clock_reset and watched
# at the ports by the top-level testbench in every run), so these gates never
# pass a clk edge at which clk_ctrl rises. Data that a control register launches
# at a control edge is therefore captured at the next clk edge (the setup
# check, unchanged) and can never be captured at the launch edge itself, which
# is where the default hold check stands. The hold check moves one clk cycle
# back, to the edge before the launch, where these registers may load.
set_multicycle_path -hold 1 -from [get_clocks clk_ctrl] \
  -to [get_pins {u_tile_params.shift_vectors*/D u_tile_params.gain*/D u_tile_params.repeats_minus_one*/D \
                 u_weight_commit.wt_data*/D u_weight_commit.wt_addr*/D}]
