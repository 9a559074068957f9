# A response unit that counts and captures the line UE of a duplicate: the top
# bench's duplicate run (its duplicate_ue part) must fail.
s/line_ue_counted\[b\] = status_q\[b\]\[STATUS_LINE_UE\] && !response_duplicate;/line_ue_counted[b] = status_q[b][STATUS_LINE_UE];/
