/PIN cap_target_q\[9\]/,/END cap_target_q\[9\]/s/RECT  0 113.664 0.084 113.688/RECT  0 113.76 0.084 113.784/
/PIN cap_valid/,/END cap_valid/s/RECT  0 113.76 0.084 113.784/RECT  0 113.664 0.084 113.688/
