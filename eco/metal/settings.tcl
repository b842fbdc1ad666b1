# Metal-only ECO settings

# Long changed nets from small drivers are routed first, each bounded to a share over the span of its
# pins: a net of up to this many pins takes the first share, a larger one the second
set eco_bound_pins 3
set eco_bound_few 1.15
set eco_bound_many 1.45
set eco_bound_extra_um 10
