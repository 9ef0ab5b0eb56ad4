# Cells added by repair after the grid was built are joined to the supplies here.
global_connect
