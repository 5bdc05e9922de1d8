# LLRT clock tree
