# LLRT supply connection

# Connect the supplies of repair buffers and resized cells
global_connect
