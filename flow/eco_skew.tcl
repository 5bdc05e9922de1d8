# LLRT useful skew at the last repair

# Placeholder until the step is written; the stage stops here.
utl::error FLW 727 "The skew step is not written yet."
