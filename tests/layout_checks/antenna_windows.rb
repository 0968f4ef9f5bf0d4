
# Keep the gates inside the windows
raise 'antenna ratios: no windows file, give -rd windows=FILE' unless $windows && File.readable?($windows)
window_boxes = File.readlines($windows).map(&:strip).reject(&:empty?).map do |line|
  corners = line.split[0, 4].map { |field| Float(field, exception: false) }
  raise "antenna ratios: #{$windows}: not a box: #{line}" if corners.size < 4 || corners.include?(nil)
  RBA::DBox.new(*corners)
end
raise "antenna ratios: #{$windows} holds no box" if window_boxes.empty?
windows = polygon_layer
window_boxes.each { |box| windows.insert(box) }

# Select by a boolean AND that copies the properties, because interacting()
# drops the ratios of a deep layer. The result is flat, so every gate is
# reported in the top cell's coordinates.
ar_all_layers = ar_all_layers.and(windows, props_copy)
logger.info("#{ar_all_layers.count} gate shapes inside #{window_boxes.size} windows")
