# Metal spacing over the whole die, short edges included.
#
# The flow's deck, which sign-off's drc runs on a sample of windows of a large
# die, passes over gaps at short edges on M1 to M3 (its rules for them leave
# out every gap that touches an edge of 36 nm or less, or one longer) and on
# M8 and M9 (a short edge against a long one). This deck measures those rules,
# and each layer's least spacing, on every shape of the die. The rules and
# figures are those of the ASAP7 PDK Design Rule Manual, sections 3.12 M1-M3,
# 3.14 M4-M5, 3.16 M6-M7 and 3.18 M8-M9 Design Rules, as the rule texts of the
# flow's deck give them (the manual could not be read as text on the build
# machine); an edge's length is that of the merged metal.
#
#   <layer>.least   any two edges closer than the layer's least spacing,
#                   euclidean, so that corners count (18, 24, 32, 40 nm);
#                   every other spacing rule is at least as wide
#   M1-M3 S.2       an edge of 36 nm or less facing an edge over 36 nm
#                   (a line end or a via pad's side against a line), 25 nm
#   M1-M3 S.3       two edges of 36 nm or less, 27 nm
#   M1-M3 S.4-5     two edges of 24 nm or less, 31 nm
#   M1-M3 S.6       corner to corner (no common projection), 20 nm
#   M4-M7 S.2       line ends along the layer's direction, 40 nm
#   M8-M9 S.2       an edge under 80 nm facing one of 80 nm or more, 43 nm
#   M8-M9 S.3       two edges under 80 nm, 46 nm
#
# S.2 to S.5 and the line ends are measured in projection (the edges face each
# other over some length). Not measured here: M4-M7 S.3 to S.5 (line ends on
# adjacent tracks, parallel run length), the width-dependent M8-M9 rules S.4
# to S.8, and the cut layers.
#
# Sign-off runs it as an own deck ([decks] own): input, top_cell and report
# are its. Alone:
#   klayout -b -r rules/metal_spacing.drc -rd input=GDS -rd report=LYRDB \
#     [-rd top_cell=CELL] [-rd summary=TXT] [-rd threads=N] [-rd strict=1]
# It prints one line a rule, and with summary also writes them and the first
# places of each fault to TXT. Faults are markers in the report; with strict
# it also ends in an error (exit 1) when it finds any, as it does when it
# can't read its input.

raise "metal_spacing: input is not set" unless $input
raise "metal_spacing: report is not set" unless $report
raise "metal_spacing: no file #{$input}" unless File.file?($input)

if $top_cell && !$top_cell.to_s.empty?
  source($input, $top_cell)
else
  source($input)
end
report("metal spacing over the whole die, short edges included", $report)
# Flat, in tiles of 20 um: the top's hierarchy took deep mode over half an
# hour for M1 alone. Each tile reads 0.2 um around it, more than any spacing
# here plus the 36 nm that decides whether an edge is short, so an edge cut at
# the border is long wherever a fault near the tile could involve it.
flat
tiles(20.um)
tile_borders(0.2.um)
threads(($threads || "4").to_i)

DBU = source.layout.dbu
PLACES = 20

# layer, GDS layer, least spacing (nm), family
LAYERS = [
  ["M1", 19, 18, :lower], ["M2", 20, 18, :lower], ["M3", 30, 18, :lower],
  ["M4", 40, 24, :horizontal], ["M5", 50, 24, :vertical],
  ["M6", 60, 32, :horizontal], ["M7", 70, 32, :vertical],
  ["M8", 80, 40, :upper], ["M9", 90, 40, :upper],
]

$lines = []
$total = 0

def judge(rule, text, pairs)
  count = pairs.count
  $total += count
  $lines << format("%-10s %6d  %s", rule, count, text)
  pairs.data.each.first(PLACES).each do |pair|
    centre = (pair.first.bbox + pair.second.bbox).center
    $lines << format("    at (%.3f, %.3f) um: %.1f nm", centre.x * DBU, centre.y * DBU, pair.distance * DBU * 1000)
  end
  pairs.output(rule, text)
end

LAYERS.each do |name, gds_layer, least, family|
  metal = input(gds_layer, 0)
  edges = metal.edges
  judge("#{name}.least", "#{name}: two edges closer than #{least} nm (euclidean)",
        metal.space(least.nm, euclidian))
  case family
  when :lower
    long = edges.with_length(37.nm, nil)
    short = edges.with_length(0, 37.nm)
    tiny = edges.with_length(0, 25.nm)
    judge("#{name}.S.2", "#{name}: an edge of 36 nm or less facing one over 36 nm, below 25 nm",
          short.separation(long, 25.nm, projection))
    judge("#{name}.S.3", "#{name}: two edges of 36 nm or less, below 27 nm",
          short.space(27.nm, projection))
    judge("#{name}.S.4-5", "#{name}: two edges of 24 nm or less, below 31 nm",
          tiny.space(31.nm, projection))
    judge("#{name}.S.6", "#{name}: corner to corner, below 20 nm",
          metal.space(20.nm, euclidian, projecting < 1.dbu))
  when :horizontal
    judge("#{name}.S.2", "#{name}: line ends closer than 40 nm along the layer",
          edges.with_angle(90).space(40.nm, projection))
  when :vertical
    judge("#{name}.S.2", "#{name}: line ends closer than 40 nm along the layer",
          edges.with_angle(0).space(40.nm, projection))
  when :upper
    long = edges.with_length(80.nm, nil)
    short = edges.with_length(0, 80.nm)
    judge("#{name}.S.2", "#{name}: an edge under 80 nm facing one of 80 nm or more, below 43 nm",
          short.separation(long, 43.nm, projection))
    judge("#{name}.S.3", "#{name}: two edges under 80 nm, below 46 nm",
          short.space(46.nm, projection))
  end
end

$lines << ($total == 0 ? "metal spacing: no fault on M1 to M9" : "metal spacing: #{$total} faults")
puts $lines
if $summary && !$summary.to_s.empty?
  File.open($summary, "w") { |file| file.puts("# #{$input}", $lines) }
end
if $strict && !$strict.to_s.empty? && $strict.to_s != "0" && $total > 0
  raise "metal_spacing: #{$total} faults in #{$input}"
end
