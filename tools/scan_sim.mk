# simulator of the scan shift check, which appends the file list that it writes
# specify blocks are off, since the cell models hold only zero delays and limits
SCAN_SIM := poppy sim --threads 2 --build-threads 2 -nospecify --top scan_shift_tb -f
