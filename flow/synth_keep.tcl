# clock gates
# The gates come from the RTL and drive only clock pins, so mark them kept before any optimisation can judge them.
setattr -set keep 1 t:ICG*
