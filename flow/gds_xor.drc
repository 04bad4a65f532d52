# Shapes of two GDS files compared layer by layer
# klayout -b -r flow/gds_xor.drc -rd first=A.gds -rd second=B.gds -rd report=R.txt
source($first)
second = layout($second)
deep
threads(4)

layers = (source.layout.layer_infos + second.layout.layer_infos).uniq { |info| [info.layer, info.datatype] }
differences = 0
lines = []
layers.sort_by { |info| [info.layer, info.datatype] }.each do |info|
  count = (input(info.layer, info.datatype) ^ second.input(info.layer, info.datatype)).data.count
  lines << "layer #{info.layer}/#{info.datatype}: #{count} differences"
  differences += count
end
lines << "xor #{differences == 0 ? 'PASS' : 'FAIL'}: #{differences} differences over #{layers.size} layers"
File.write($report, lines.join("\n") + "\n")
puts lines.last
