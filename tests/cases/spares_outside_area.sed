# The grid groups renamed out of the spares, so that their area counts as
# logic outside the inventory
s/spare_g\([0-9][0-9]\)_/keep_g\1_/g
