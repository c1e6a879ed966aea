# Gaps between metal shapes below each layer's least spacing, over the whole
# die of a level's GDS, whatever the lengths of the edges that face each other.
#
# Sign-off's DRC runs the flow's deck on a sample of windows of a large die,
# and that deck's M1 to M3 spacing rules pass over any gap that has an edge of
# 36 nm or less on one side. This check stands in for both: every pair of
# edges on a layer closer than the layer's least spacing in the kit's rules
# (ASAP7 PDK Design Rule Manual, sections 3.12 M1-M3, 3.14 M4-M5, 3.16 M6-M7
# and 3.18 M8-M9 Design Rules; the rules S.1 of each) is a fault, measured
# euclidean, so that corners count as well. Every other spacing rule of the
# manual is at least as wide, so each fault found breaks a rule. What it does
# not measure: the wider tip-to-side and tip-to-tip rules, and the cut layers.
#
# klayout -b -r scripts/metal_gaps.drc -rd in_gds=GDS -rd report=TXT [-rd threads=N]
# writes one line a layer and the first places of each fault, and ends in
# an error (exit 1) when it finds any.

raise "metal_gaps: in_gds is not set" unless $in_gds
raise "metal_gaps: report is not set" unless $report
raise "metal_gaps: no file #{$in_gds}" unless File.file?($in_gds)

source($in_gds)
deep
threads(($threads || "4").to_i)

# layer, GDS layer and datatype, least spacing in nm
LEAST_SPACING = [
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
]
PLACES = 20

lines = []
total = 0
LEAST_SPACING.each do |name, gds_layer, spacing|
  metal = input(gds_layer, 0)
  shapes = metal.count
  pairs = metal.space(spacing.nm, euclidian)
  count = pairs.count
  total += count
  lines << format("%s: least spacing %d nm, %d gaps below it (%d shapes read)", name, spacing, count, shapes)
  pairs.data.each.first(PLACES).each do |pair|
    box = pair.first.bbox + pair.second.bbox
    centre = box.center
    gap = pair.distance * source.layout.dbu * 1000
    lines << format("    at (%.3f, %.3f) um: %.1f nm, %s", centre.x * source.layout.dbu, centre.y * source.layout.dbu,
                    gap, pair.to_dtype(source.layout.dbu).to_s)
  end
end
lines << (total == 0 ? "metal gaps: none below the least spacing on M1 to M9" :
                       "metal gaps: #{total} below the least spacing")
File.open($report, "w") { |file| file.puts("# #{$in_gds}", lines) }
puts lines
raise "metal_gaps: #{total} gaps below the least spacing in #{$in_gds}" if total > 0
