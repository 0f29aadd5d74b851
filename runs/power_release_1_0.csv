# Written by make power-figures (scripts/power_figures.py) on the release 1.0 layout (eco-3, commit f37f3c2), run power-1;
# signoff_mw is sign-off's power_mw of run signoff-10
state,total_mw,cells_mw,signoff_mw
photo,130.496,88.996,
peak,132.042,90.542,131.997
idle,120.929,79.429,
held,120.914,79.414,
off,1.176,1.176,
