# A copy of a GDS with one shape added on Activ (1/0), for tests/fix/bad_inputs.sh
# klayout -b -r tests/fix/damage_gds.py -rd input=GDS -rd output=GDS
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cells()[0]
top.shapes(layout.layer(1, 0)).insert(pya.Box(0, 0, 1000, 1000))
layout.write(output)
