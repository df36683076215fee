# Filler cells

# Fill with both threshold voltages
# The filler placement needs a filler of each flavour that stands in the
# rows, so the platform list of LVT fillers is widened by the SLVT ones.
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}
