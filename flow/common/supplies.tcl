# cells added after the grid was built: spares and repair buffers
global_connect
