# Slice sign-off: exceptions of revision A only

[[allow]]
what = "unread_input"
names = ["slice_index"]
reason = "the slice index is read only by the noise-window blend of revision B, and the pin stays in revision A so that both revisions share one outline and pin order"

[[allow]]
what = "unread_input"
names = ["in_tag[6]", "in_tag[7]"]
reason = "the colour bits of the tag select the noise window of revision B only, and the lane carries the whole tag in both revisions so that they share one outline and pin order"
