# Buffers and resized cells that placement adds join VDD and VSS by the grid's rules
global_connect
