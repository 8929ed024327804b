# XOR of two GDS files, layer by layer, for run pad_rules_01:
#   klayout -b -r runs/pad_rules_01_xor.drc -rd a=OLD.gds -rd b=NEW.gds -rd out=/abs/path/xor.lyrdb
# It logs the count of differing polygons of each layer, with area and extent.
source($a)
a = layout($a)
b = layout($b)
report("xor", $out)
deep
threads(4)
names = {}
(a.layers + b.layers).each { |li| names[[li.layer, li.datatype]] = 1 }
names.keys.sort.each do |ln, dt|
  x = a.input(ln, dt) ^ b.input(ln, dt)
  n = x.count
  info = "layer #{ln}/#{dt}: #{n} differing polygons"
  if n > 0
    bb = x.bbox
    info += ", area #{x.area} um2, within #{bb}"
    x.output("#{ln}/#{dt}")
  end
  log(info)
end
