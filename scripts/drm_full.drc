# ==============================================================================
#  drm_full.drc -- design rules of the kit's manual that the flow's deck codes
#  too narrowly, measured over the whole die
# ==============================================================================
#  The signoff command runs this as an own deck ([decks] own) on the level's
#  GDS; its markers are items own/drm_full/RULE. It runs flat on the whole die,
#  not on windows. The rule names and values are those of the ASAP7 design
#  rule manual, "M1-M3 design rules" and "M4-M5 design rules" and "M6-M7
#  design rules" (with M5 and M7 in the perpendicular direction).
#
#  Widths (W.3): an M4 to M7 polygon's width across its routing direction may
#  not be an even multiple of the layer's minimum width (24 nm on M4 and M5,
#  32 nm on M6 and M7). The flow's deck looks only at shapes shorter than
#  481 nm along the track; here every polygon edge across the track is
#  measured, the ends of long wires too.
#
#  Gaps on M2 and M3 (S.1 to S.6): the minimum distance between two edges
#  depends on their lengths. Edges over 36 nm are sides, the rest tips.
#    S.1  side to side, both over 36 nm                      18 nm
#    S.2  tip to side, one up to 36 nm, the other over 36    25 nm
#    S.3  tip to tip, both 24 to 36 nm                       27 nm
#    S.4  tip to tip, both under 24 nm                       31 nm
#    S.5  tip to tip, one 24 to 36 nm, the other under 24    31 nm
#    S.6  corner to corner                                   20 nm
#  The flow's deck drops every gap that touches an edge of another class, so
#  a tip facing a side, or a tip between two sides, is never reported there.
#  Here the edges are sorted by length first, and each pair of classes is
#  measured on its own (projection metric: the facing parts of two edges).
#  S.6 measures corners whose edges do not face each other (euclidean metric,
#  no projected overlap).
#
#  Gaps on M4 to M7 (S.2): the minimum distance along the routing direction
#  between two polygons' facing edges is 40 nm "regardless of the edge
#  lengths and mask colors"; here it is measured between every pair of facing
#  edges across the track, short ones too.
#
#  Not measured here: M1 (the kit's cells draw it), M8 and M9 (supply straps
#  only), the vias, and the tip-to-tip and parallel-run rules of M4 to M7
#  between adjacent tracks (S.3 to S.5).
# ==============================================================================

source($input, $top_cell)
report("ASAP7 design rule manual, measured over the whole die", $report)

# Flat and in tiles: the rules reach under 0.1 um, so a border of 1 um holds
# every pair of edges that a rule measures.
tiles(40.um)
tile_borders(1.um)
threads(($threads || "1").to_i)

# One edge length class: from lo (inclusive) to hi (exclusive), in nm.
def length_class(edges, lo, hi)
  edges.with_length(lo ? lo.nm : nil, hi ? hi.nm : nil)
end

# ------------------------------------------------------------------------------
#  M2 and M3: gaps by edge length
# ------------------------------------------------------------------------------
[[20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0).merged
  edges = metal.edges
  side  = length_class(edges, 36.001, nil)
  tip   = length_class(edges, nil, 36.001)
  mid   = length_class(edges, 24, 36.001)
  small = length_class(edges, nil, 24)
  side.space(18.nm, projection).output("#{name}.S.1", "#{name}.S.1 : Min. side-to-side spacing, both edges over 36 nm : 18nm")
  tip.separation(side, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : Min. tip-to-side spacing, one edge up to 36 nm and the other over 36 nm : 25nm")
  mid.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : Min. tip-to-tip spacing, both edges 24 to 36 nm : 27nm")
  small.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : Min. tip-to-tip spacing, both edges under 24 nm : 31nm")
  mid.separation(small, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : Min. tip-to-tip spacing, one edge 24 to 36 nm and the other under 24 nm : 31nm")
  metal.space(20.nm, euclidian, projection_limits(nil, 1.dbu)).output("#{name}.S.6", "#{name}.S.6 : Min. corner-to-corner spacing : 20nm")
end

# ------------------------------------------------------------------------------
#  M4 to M7: widths across the track, and gaps along it
# ------------------------------------------------------------------------------
#  number, name, minimum width (nm), angle of the edges across the track
#  (M4 and M6 run horizontally: their ends are vertical edges)
[[40, "M4", 24, 90], [50, "M5", 24, 0], [60, "M6", 32, 90], [70, "M7", 32, 0]].each do |number, name, minimum, across|
  metal = input(number, 0).merged
  ends = metal.edges.with_angle(across)
  even = nil
  (1..10).each do |n|
    found = ends.with_length((2 * n * minimum).nm)
    even = even ? even + found : found
  end
  direction = across == 90 ? "vertical" : "horizontal"
  even.output("#{name}.W.3", "#{name}.W.3 : #{name} #{direction} width may not be an even integer multiple of its minimum width (#{minimum}nm), any length")
  ends.space(40.nm, projection).output("#{name}.S.2", "#{name}.S.2 : Min. spacing between facing edges along the track, regardless of the edge lengths : 40nm")
end
