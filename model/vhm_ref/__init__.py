"""Reference model of the Grasse-VHM voxel map integrator."""
