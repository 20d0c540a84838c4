# Every port group loses its budget
/^slice_\(inputs\|outputs\) {/d
