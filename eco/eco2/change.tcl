# Release 2.1: SKIPS wrap flag (STATUS bit 3) and ID revision 3, in the
# top's spare cells of the release 2.0 spare map
#
# A net is named by a pin of a released cell ({pin CELL PIN}, the net on
# that pin before any edit), as a new net ({new NAME}), by the nearest
# free-running leaf of a clock ({clock PORT}), or left on its tie ({tie}).
# Spare pins that are not listed stay on their ties.

# Released nets that the change reads
set eco_net(write_status_w0)  {pin hold4671 Y}
set eco_net(wdata0)           {pin hold4666 Y}
set eco_net(wdata3)           {pin input53 Y}
set eco_net(awaddr3)          {pin input18 Y}
set eco_net(read_mux_0_b)     {pin _07675_ Y}
set eco_net(read_not_id)      {pin _07678_ Y}
set eco_net(read_mux_3)       {pin _07687_ Y}
set eco_net(read_not_status)  {pin _07656_ Y}
set eco_net(skip_count_31_n)  {pin u_status.skip_count[31]$_SDFF_PP0_ QN}
set eco_net(skip_carry_30_n)  {pin _07949_ Y}
set eco_net(core_rst_n)       {pin load_slew9609 Y}
set eco_net(core_rst)         {pin rebuffer3322 Y}

# Write decode of STATUS
# The released AND5 of the STATUS write decode takes awaddr[3] twice, in
# place of wdata[0], so that its tree gives the decode without the data
# bit. wdata[0] and wdata[3] then join it in spare gates.
set eco_rewires {
  {_11218_ D awaddr3}
  {u_axil_regs.sticky_clear$_SDFF_PP0_ D sticky_clear_d}
  {_07676_ B read_mux_0_id}
  {hold4207 A read_mux_3_status}
}

# Spares: name, master, pins
# wdata[0] and wdata[3] come from their ports with no register between, so
# each clear register's data input takes spare buffers for hold at the fast
# corner: the XOR2, whose B input stays on its tie, is one of them.
set eco_spares {
  {spare_017_02 NAND2x1_ASAP7_75t_R  {A write_status_w0 B wdata0 Y sticky_clear_n}}
  {spare_017_00 INVx2_ASAP7_75t_R    {A sticky_clear_n Y sticky_clear_early}}
  {spare_017_01 BUFx2_ASAP7_75t_R    {A sticky_clear_early Y sticky_clear_d}}
  {spare_017_04 AOI22x1_ASAP7_75t_R  {A1 write_status_w0 A2 wdata3 Y wrap_clear_n}}
  {spare_017_05 OAI22x1_ASAP7_75t_R  {A1 wrap_clear_n A2 wrap_clear_n B1 wrap_clear_n B2 wrap_clear_n Y wrap_clear_early}}
  {spare_018_01 BUFx2_ASAP7_75t_R    {A wrap_clear_early Y wrap_clear_late}}
  {spare_018_06 XOR2x1_ASAP7_75t_R   {A wrap_clear_late Y wrap_clear_d}}
  {spare_017_08 DFFHQNx1_ASAP7_75t_R {CLK {clock axil_clk} D wrap_clear_d QN wrap_clear_qn}}
  {spare_014_03 NOR2x1_ASAP7_75t_R   {A wrap_clear_qn B core_rst Y wrap_seen_d}}
  {spare_014_08 DFFHQNx1_ASAP7_75t_R {CLK {clock clk} D wrap_seen_d QN wrap_seen_qn}}
  {spare_018_00 INVx2_ASAP7_75t_R    {A wrap_seen_qn Y wrap_seen}}
  {spare_018_04 AOI22x1_ASAP7_75t_R  {A1 wrap_clear_qn A2 wrap_clear_qn B1 wrap_seen B2 wrap_seen Y wrap_clear_now}}
  {spare_018_05 OAI22x1_ASAP7_75t_R  {A1 skip_count_31_n A2 skip_carry_30_n B1 skips_wrapped_qn B2 wrap_clear_now Y skips_wrapped_next}}
  {spare_018_07 AO22x1_ASAP7_75t_R   {A1 core_rst_n A2 skips_wrapped_next Y skips_wrapped_d}}
  {spare_018_08 DFFHQNx1_ASAP7_75t_R {CLK {clock clk} D skips_wrapped_d QN skips_wrapped_qn}}
  {spare_017_07 AO22x1_ASAP7_75t_R   {A1 read_mux_0_b A2 read_not_id Y read_mux_0_id}}
  {spare_017_03 NOR2x1_ASAP7_75t_R   {A read_not_status B skips_wrapped_qn Y read_status_3}}
  {spare_017_06 XOR2x1_ASAP7_75t_R   {A read_mux_3 B read_status_3 Y read_mux_3_status}}
}
